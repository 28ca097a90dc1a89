Run 23: release 1.4 rebuilt with hold repaired after setup repair
=================================================================

Run 23 built commit 251e4d2 in a clean checkout from an empty build folder
(``make signoff SIGNOFF_ARGS=--record``), with the closure stage repairing
hold once more after its setup repair. Release 1.4's block closed: the
closure stage read +16.2 ps of setup and +10.1 ps of hold on its own
extraction before the route, and +8.1 ps and +7.7 ps after it.

The run's metal stage stopped at once: at that commit the metal ECO kept
the wires of the held data nets (run 21's attempt 3), whose old guides
reach M5, and its guide check stopped on them::

    [ERROR FLW-0971] metal: net _04505_ has a guide on M5

so ``make signoff`` ran no sign-off, and the own scripts of release 1.4
ran at that commit's versions. The metal ECO went back to run 22's method
at 46743dd. Sign-off of release 1.4's two configurations was then run by
hand on run 23's block at 251e4d2, first with ``--out`` of its own and then
with ``--record``:

=====================================  ==============  ==============
Figure (sign-off)                      889 ps          800 ps
=====================================  ==============  ==============
Setup slack at SS                      +97.1 ps        +8.1 ps
Hold slack at FF                       +7.7 ps         +7.7 ps
Power, workload at TT                  41.44 mW        45.97 mW
Standard-cell area                     5,454.2 um2     same die
=====================================  ==============  ==============

The first runs passed every check but record, whose figures were release
1.3's (28 passed; failed: record), and the runs with ``--record`` printed::

    SIGNOFF PASS painter_psa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS painter_psa-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The current own scripts, run by hand on the block: spares PASS (323 cells,
0.83%, worst register 27.1 um), 1,000 hold buffers (limit 1,150), SLVT
5.7%, placement check PASS, scan shift of all eight chains PASS, and the
routed spread 75.1 ps at SS against 40 ps (open). The closure stage added 171 HB4xp67
cells, 79 clock leaf buffers and 21 other buffers, changed 577 nets and
routed 4,065 again (one pin-access retry, 1,080 s at 8 threads, no full
route). Run 22's hold miss, on ring memory 1's write data bit 42, is gone.

At commit 25afd8e, with the figures recorded, ``signoff run --release``
passed both configurations on the block (29 passed each, record compared).
``make handoff-views handoff-check lef-compare`` wrote the views and read
them back; the check first failed on check_setup's warning of 17 unclocked
register pins, the spare flip-flops' tied clocks, and passed (hand-off:
PASS) once it took exactly those (6eba516). The LEF's outline and 644 pins
equal release 1.1's.

Release 1.4.1 on run 23's block
-------------------------------

The metal stage (eco/metal.tcl at 6eba516, run 22's method) ran on the
block in the same build folder (``make metal metal-copy metal-synth``, the
earlier stages unchanged): the same nine spares, 21 nets changed and one
more routed again for pin access, no violation after 782 s at 8 threads.
``signoff run --record`` of both metal configurations:

::

    SIGNOFF FAIL painter_psa-metal: 26 passed; failed: slack; open: frozen, electrical
            fail pending/hold/*: nothing fails under the pending row painter_psa-metal*:slack:hold/*: remove the row
            fail layer/V4: 9 changes ... fail layer/M6: 5 changes
            fail slew/func/SS: 7 pins over; worst _52089_/B 0.3443 ns (at most 0.32)

Hold passes (+6.9 ps), so the slack failure is only run 22's pending row,
which is removed. Cells added, removed, resized and moved are 0 and 29 nets
were rerouted. Power is 45.97 mW at 1.25 GHz and 41.44 mW at 1.125 GHz.
scripts/eco_paths.tcl gives +67.8 ps of setup through the change's nets at
800 ps, +156.8 ps at 889 ps and +162.5 ps of hold at FF, and
scripts/layer_changes.py 28 nets with changed wires: V4 and M5 on 9, V5
and M6 on 5, the rest on M1 to M4 and V1 to V3.
