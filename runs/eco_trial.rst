.. ===========================================================================
.. eco_trial.rst : port-buffer and repair ECO on a routed database
.. ===========================================================================

=====================================
ECO trial on the routed recon unit
=====================================

A trial route of the reconstruction unit (unstitched scan chains, commit
a6107ba flow) went to sign-off with ``--only timing,layout,decks,logic``.
Every routed check passed except three. Two came from the open scan inputs of
the trial netlist, and one is a fault of the flow:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 6 ports meet logic with no buffer or pad between:
           ent_idx_ready, ent_idx_valid, ent_sym_ready, lat_space, rec_valid and 1 more

The flow has no ``buffer_ports`` step, and repair buffered only the ports on
long or heavily loaded nets. An ECO stage was written to buffer, on the
routed database, every port whose net meets logic directly, and to repair
setup and hold on the extracted wires. It inserted 130 buffers and one hold
buffer, and 407 nets lost their wires. The incremental global route then
handed every net to the detailed router again:

.. code-block:: text

   [INFO DRT-0184] Done with 171926 vertical wires in 3 frboxes and 116881 horizontal wires in 5 frboxes.
       Completing 40% with 519017 violations.

The run was stopped after 11 minutes at 14 GB. The stage was taken out of
the chain, and the routed levels of this pass have no port buffers, so
``electrical:port_buffers`` stays open at every level. The fix for the next
pass is to buffer the ports at placement, ahead of global placement, where
the buffers are placed and routed with everything else. The ECO rounds of
the 1.12 GHz bin still need a working incremental route, which was not
found here.

========================  ===============  ==============
Trial figure              Before the ECO   ECO
========================  ===============  ==============
Setup, slow (ps)          +15.0            not reached
Hold, fast (ps)           +8.7             not reached
Port buffers              0                130 inserted
Detailed route            0 violations     stopped
========================  ===============  ==============
