Run 03: stock clock tree
========================

``make -f flow/flow.mk cts`` built the flow's stock tree on the placed design
of run 02 (RTL of commit a47e48e), with the memories on the tree and hold
repair at both corners (HOLD_SLACK_MARGIN 20 ps). The plan's balanced tree
(an untapped feed to the middle of the strip and equal branches) is not
written yet. The database was timed again with propagated clocks and
placement parasitics, one corner a session.

==========================  ===========  ===========
Figure                      SS           FF
==========================  ===========  ===========
setup WNS, TNS              -13.5, -21   +282, 0
hold WNS                    +19.7        -27.0
core_clk setup skew         264 ps       191 ps
cfg_clk setup skew          138 ps       91 ps
==========================  ===========  ===========

The core_clk tree reaches a candidate's reset register 517 ps after its
source and the register file's read-stage clock gate 280 ps after it:

.. code-block:: text

   Clock core_clk
    517.43 source latency u_accum.g_candidate[0].u_candidate.rst$_DFF_P_/CLK ^
   -280.29 target latency u_regs.u_read_stage_gate.u_icg/CLK ^
    264.14 setup skew

A skew of this size cannot meet sign-off's port skew of 30 ps at the IN and
OUT rows, which is finding R13. The fix is the plan's tree, with the memory
clock pins taken off the macro tree before CTS and joined to the register
tree after it. The worst FF hold endpoints are scan inputs of the level-bus
copies and the register file's read stage (-27 to -23 ps). Routing was
started on this database, and its result is not part of this record.
