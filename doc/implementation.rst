.. ===========================================================================
.. implementation.rst : Galloon-LDEC physical implementation flow
.. ===========================================================================

======================================
Galloon-LDEC physical implementation
======================================

1. Flow
=======

Each level is synthesized by OpenROAD-flow-scripts (Yosys, slow corner,
``-noabc``, no adder map, LVT, RVT and SLVT) and then built by the project's
own OpenROAD stages in ``flow/scripts/``. Every stage reads the database of
the stage before it and writes its own, so a run restarts from the stage
whose inputs changed. The Makefile keeps a hash of each stage's inputs and
settings beside its result.

The stages are listed below.

==============  ==========================  ===================================
Stage           Script                      Result
==============  ==========================  ===================================
synth           ORFS synthesis              ``synth.v``
floorplan       ``floorplan.tcl``           outline, macros, pins, taps, scan flops
pdn             ``pdn.tcl``                 power grid
place           ``place.tcl``               scan chains, placement, electrical repair
cts             ``cts.tcl``                 clock tree, setup and hold repair
groute          ``groute.tcl``              global route, repair on its parasitics
droute          ``droute.tcl``              detailed route
finish          ``finish.tcl``              fill, ``final.odb``, netlist, SPEF
gds             ``stream.sh``               ``final.gds``
abstract        ``abstract.tcl``            LEF and Liberty views (partitions)
==============  ==========================  ===================================

The partitions are built first. The top's floorplan reads their routed LEF
and Liberty views, so a change inside a partition rebuilds the top. Each run
pins its thread count (``NUM_CORES``), because the placer and router repeat
exactly only at a fixed count. Run R2 used 7 threads for the lane, 6 for the
reconstruction unit and 10 for the top.

2. Scan
=======

Every flop without an asynchronous reset is rebuilt as its scan twin (SDFH)
at the floorplan stage. A flop whose data input comes straight from a flop
of another clock is the first stage of a synchronizer and stays a plain flop,
so that no chain passes through it. The reset synchronizers have an
asynchronous clear and no scan twin. Chains are stitched by location after
global placement, in strips from the scan input pin to the scan output pin,
and each chain holds flops of one clock and one edge. No chain passes from
one level to another, because each partition's chain runs between the top's
pins directly, so no lockup latch is needed. ASAP7's scan flop has only an
inverting output, so each chain inverts once per flop.

The chains are listed below (placement of commit named in the run table).

=======  ================  =========  ==========
Chain    Level             Clock      Flops
=======  ================  =========  ==========
0        ``ldec_top``      clk        5,724
1        ``ldec_top``      cfg_clk    88
2        ``u_recon``       clk        5,101
3 to 6   ``u_lane0..3``    clk        6,871 each
=======  ================  =========  ==========

``scripts/check_floorplan.tcl``   traces each chain in the placed database and
``scripts/scan_shift_check.sh``   shifts a pseudo-random pattern through every
chain of a netlist in Verilator (``make scan-check-LEVEL``). Both were seen to
fail on a database with one broken chain (``make scan-self-test-LEVEL``).

3. Clock trees
==============

A partition's tree is built by ``clock_tree_synthesis`` from ``BUFx4``,
``BUFx8`` and ``BUFx12f`` in LVT, with sink clusters of 12 within 20 um and
balanced levels, and clock wires estimated on M5. Clock gates are ICG cells
whose test enable is tied to ``test_mode``, so every register is clocked in
mode ``shift``.

The tree builder puts SRAM clock pins on a macro tree of their own, which
clocked them well ahead of the registers they exchange data with. Their
clock pins are taken off before the tree is built. In a partition each is
then driven by a buffer of its own, a copy of the nearest leaf buffer below
its clock net fed from the same net, so that the SRAM is clocked with its
neighbouring registers. An SRAM clock pin loads 25 fF, as much as a whole
leaf cluster, and on a register leaf it slowed that leaf's clock edges to
162 ps (run R1).

The top's tree is a trunk with balanced branches, built from its floorplan
(``cts_top.tcl``). The clock pin drives a trunk of ``BUFx16f`` repeaters
down the channel between the middle lanes to an H-tree in the band between
the lanes and the SRAM row, whose four taps lie under the lanes' clock pins.
Each tap drives its lane and a chain to the top's own branches: every clock
gate, each grid group of ungated registers and each SRAM, through a head
buffer at the SRAM's pin. The reconstruction unit's branch leaves the H-tree
at its east half. ``clock_tree_synthesis`` builds only the trees below the
branches, with clusters of 16 within 30 um, and a stock tree for
``cfg_clk``.

Port budgets count from the mean clock arrival at the top's own registers.
Each branch is delayed by stages ahead of its input, first against the
latest register branch of its tap, then taps and partitions against the
latest of them, and once more after legalization and a global route that
serves only to measure the trunk's wires. A partition's level is its pin
arrival plus the mean register latency that the abstract stage writes beside
its views. A stage that leaves a branch no nearer its level is taken out
again, so each partition ends within half a stage of the top's mean, the
reconstruction unit 12 ps ahead of it. The global route stage measures the
partitions' offsets again on routed clock wires and writes them to
``groute_partitions.txt`` without changing the chains. Flat timing checks
every path across a partition edge.

Setup and hold are repaired after the tree with the slow and the fast corner
loaded together. Hold is repaired with 10 ps of margin, because flat timing
reads hold inside a partition a few picoseconds worse than the partition
alone. ``scripts/clock_metrics.tcl`` measures insertion delay and skew of
each level and of the flat design.

4. Routing
==========

Signals route on M2 to M5 in a lane, M2 to M6 in the reconstruction unit and
M2 to M7 at the top, and clocks from M4 up. Global routing keeps 45% of M2
and 25% of each higher layer in reserve. The first global route gives the
repair its parasitics, then the repaired placement is routed again in full,
and detailed routing starts only from a route without overflow.

Repair on the first route's parasitics runs ``repair_design``, setup repair,
hold repair with 10 ps of margin, and ``repair_design`` again with 20% slew
and capacitance margins, since only the ECO stage repairs after the second
route, which moves some nets. From run R2 the top repairs hold there too. Every stage
reads the SDC only after its parasitics are estimated or read, because
``at_mean_arrival`` fixes the port budgets when the SDC is read. In run R1
the top's global route read them on a clock without wires, which put the
input hold of the top at -144 ps there against +8.4 ps after the tree.

The ECO stage (``flow/scripts/eco.tcl``) repairs the routed database in two
rounds. Each round extracts the database with OpenRCX, runs
``repair_design`` with 5% slew and capacitance margins, then setup and hold
repair with 8 ps margins, routes the changed nets incrementally, and
extracts again. A round that adds or resizes more than 150 cells gives each
new cell a free site on both sides and routes every signal net again from
its guides, with the trunk under its rule, and so does a round whose
incremental route leaves violations. On run R8 of the top, 762 changed
cells routed incrementally left 47 M2 violations between the new buffers
and the nets beside them, while the full detailed route of that database
had ended clean. A round is kept when routing is no less clean, no count of
misses grows and at least one miss shrinks; one timing miss may grow by up
to 2 ps when the others shrink by more than twice as much, since rerouted
nets move the coupling of paths that the round did not touch (run R7,
``runs/sixth_pass.rst``). The second round starts from the first's
database, so that it sees the routed wires of the first round's buffers. A
round with nothing left to repair writes its input through.

``repair_design`` judges each net by its placement estimate, which at the
top reads a third of the extracted slew on long M2 and M3 wires (130 ps
against 387 ps at the far loads of a broadcast select net of run R9). After
it, each round reads the slew report again on the extracted wires and acts
on every signal net that still misses. A net with one load gets a
``BUFx6f`` halfway along, and a net with several loads is split at the
widest gap between them, with a ``BUFx6f`` for the far group placed halfway
between the driver and that group's centre. Nets driven by a port or a
partition are left to the level that drives them. A clock gate is clocked
ahead of its registers, so its enable has less time than any other input of
its cone. A gate whose enable misses the setup margin over more than 40 um
of wire gets a ``BUFx6f`` halfway along that wire, since the slew of a long
enable wire raises the gate's own setup time (92 ps at 156 ps of slew on
run R9). A net with one load within 40 um that still misses its slew gets
the next stronger driver of the same function and threshold voltage.

The first round also corrects the top's clock where the clock stage's
estimate fell short. The clock stage matches each partition's pin on
estimated wires, and on run R10 the lanes' registers sat 18 to 37 ps after
the mean of the top's registers on extracted wires. The round measures each
partition's offset from the arrival at its pin and the latency in its view,
and takes delay stages off a branch that is late by more than half a
stage. The reconstruction unit keeps the clock stage's offset of -12 ps,
which its entropy inputs need for hold at the top. A clock gate whose
enable still misses the setup margin is swapped to the next faster
threshold voltage while that adds to the enable's slack, since the gate's
setup time at the slow corner is about 15 ps shorter in LVT and 25 ps
shorter in SLVT than in RVT. A delay stage ahead of the gate's clock pin
would serve too, but it moves the gate's registers later, and those of
``u_weight_dealer/u_in_gate`` capture ports 29 ps after the top's mean
against sign-off's port-skew limit of 46 ps (sign-off S10). On the final
database of run R10 the lanes came to within 5 ps of the top's mean with
five stages taken off, and the SLVT gate took the enable of
``u_in_gate`` from -8.3 to +9.2 ps and its registers 15.8 ps earlier.

Every port but the clocks gets a buffer at placement, so that the level
above sees one known driver or load at each pin. ``buffer_ports`` adds a
``BUFx2`` at each port except an input whose only load is a buffer
already; the timing-driven placer puts some of those buffers far from the
pin, and the port's driver, a ``BUFx2`` in sign-off, then drives the whole
wire. Each ECO round moves such a buffer next to its pin, inside the core,
when it is more than 40 um from the pin (x plus y) and the port misses
the setup margin. On the top's run R15, ``lat_ready``'s only
load was a ``BUFx12f`` 96 um above its pin and 106 um from it by that
measure, beside the latents-out registers, whose 256 inputs
that port selects (probe P6); moved to the pin on the global-route
database, the port's worst setup slack went from -1.1 to +44.2 ps on
placement estimates (probe P7b). On R15's routed database the port met
the margin on extracted wires (+21.6 ps, probe P8), so the round moved
no buffer there.

ASAP7's
technology LEF has no antenna rules, so the antenna check of the detailed
route stage has nothing to find.

Fill is ``FILLER`` and ``FILLERxp5`` of each threshold voltage, because a
filler must carry the implant of its neighbours. The finish stage writes the
database and DEF before extraction, which drops the router's patches. OpenRCX
extracts one SPEF with the kit's rules, which serve the slow and the fast
corner alike. The GDS merges the DEF with the kit's cell layouts, and at the
top with the partitions' GDS. The kit's ``fakeram`` macros have an abstract
and no layout.

5. Power
========

The grids are described in the design specification, section 8. The top's
mesh is fed at bump sites given to sign-off as supply sources. Each supply
has a bump every 43.2 um in x and y, the two supplies offset by half a pitch,
and a bump feeds its M9 strap at three points 6 um apart under its 16 um pad.
``scripts/bump_sources.tcl`` writes them from the top's final database.

6. Own measurements
===================

``signoff`` judges every level. The project's own scripts cover what it does
not measure, and each was seen to fail once on a bad input. They are listed
below.

================================  ===============================================
Script                            Measures
================================  ===============================================
``scripts/scan_shift_check.sh``   shift through every chain of a netlist
``scripts/check_floorplan.tcl``   floorplan targets and chains after placement
``scripts/cell_metrics.tcl``      SLVT share (at most 28%) and utilization
``scripts/clock_metrics.tcl``     clock latency, spread and pin slew per level
``scripts/flat_timing.tcl``       setup and hold of the flat design, both modes
                                  and corners, with each level's SPEF
``scripts/reset_x_check.sh``      no unknown control output after reset (Icarus)
================================  ===============================================

Flat timing reads the final netlist of every level, links the top flat and
reads each partition's SPEF under its instance path. It fails when a setup
or hold WNS of any mode and corner, or the worst slack at any partition
edge, is below zero, and when it cannot run. Its last line gives the
verdict, and the report lists each figure below zero. The top's SDC then measures port budgets
from the register nearest the mean of all registers, partitions' included,
which is not the top's own mean, so the report prints that offset.

7. Outlines
===========

The outlines of run R3, at ``LANE_CIN = 6``, are listed below. They follow
from the specification's starting utilizations and aspect ratios and from
the top's floorplan, which is sized around the partitions' outlines.

==============  ==================  ============
Level           Die (um)            Area (um2)
==============  ==================  ============
``ldec_lane``   165.024 x 82.512    13,616
``ldec_recon``  68.256 x 136.512    9,318
``ldec_top``    705.024 x 282.096   198,885
==============  ==================  ============

At ``LANE_CIN = 8`` (run R2) the lane was 174.528 x 87.264 um and the top
743.040 x 297.216 um.

8. RTL freeze
=============

The RTL was frozen at commit bfcea0b, the RTL of run R2, at ``LANE_CIN``
8. Commit fbed0fe changed it for the plan's sizing rule (``LANE_CIN = 6``,
``runs/lane_cin.rst``) and for the two paths that run R2 named: the
latents-out clock gate took ``lat_ready`` into its enable, and the entropy
outputs were gated inside the reconstruction unit from a reset register
across the unit (``runs/second_pass.rst``). The freeze stands again at
commit fbed0fe. The bench passes 10 of 10 items on it, line and branch
coverage is 100% at every level (the top with two excluded state defaults),
and the mutant bars are met at every level (runs B6, V2, M5). From this
commit an RTL change needs a reason from a report, a review or a failing
test, and names it.
