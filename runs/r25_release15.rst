Run 25: release 1.5 from a clean checkout
=========================================

Run 25 cloned commit cd9a495 into an empty folder with an empty build
folder and ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads. While
the flow ran towards the closure stage, the closure stage's script was
changed twice on run 24's block (commits e92e496 and 07ae5be) and pulled
into the clone before its closure stage began, and the reset simulation's
ID was corrected (6a38d70) before the own scripts ran. Every stage's
inputs at 6a38d70 equal the ones it was built from, so ``make signoff`` at
6a38d70 finds every stage unchanged. For part of the route the clone shared
the cores with a CI run (load up to 22 on 15 cores), so its stage times are
longer than a quiet machine gives.

Closure stage
-------------

Global routing ended with no overflow and +10.2 ps of setup at its own
margin (run 24: -9.1 ps, from the same inputs). The closure stage::

    eco before: setup SS 0.4 ps, hold FF -6.6 ps (6 endpoints) ... clock pin slew TT 59.5 ps
    eco: 2 port registers on clknet_leaf_19_core_clk_regs, -39.9 ps from the mean 280.2 ps, behind a buffer
    eco repaired again: setup SS 15.4 ps, hold FF 10.0 ps (0 endpoints) ...
    eco: 3156 SLVT cells moved to LVT
    eco Vt recovered: setup SS 15.4 ps, hold FF 10.0 ps (0 endpoints) ...
    eco: 10 cells resized, 8849 changed nets, 1488 crossing nets, 10337 rerouted nets, full route 0, detailed route 1458 s on 8 threads, 0 violations
    eco after: setup SS 0.3 ps, hold FF 7.4 ps (0 endpoints) ... clock pin slew TT 50.7 ps

The stage added 117 cells (49 HB4xp67 for hold, 44 BUFx4 for clock-leaf
slew and the port registers, 24 other buffers). The Vt recovery kept its
estimate of setup, but the route lost 15 ps of it: the stage's own list of
changed nets compares each pin's master, so every net of a cell moved to
LVT counted as changed and was routed again (8,849 nets, against 1,662 in
run 24's trial without the recovery). The wires are legal and sign-off
passes, but the route is about twice as long as it needs to be and the
setup margin at 800 ps is gone. Counting a swap that keeps footprint and
pins as unchanged would route only the changed nets. It is not built,
since it changes the closure stage of the signed-off block.

Sign-off
--------

::

    SIGNOFF PASS painter_psa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS painter_psa-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============  ==============
Figure (sign-off)                      800 ps          889 ps          run 24, 800 ps
=====================================  ==============  ==============  ==============
Setup slack at SS                      +0.3 ps         +89.3 ps        +12.5 ps
Hold slack at FF                       +7.4 ps         +7.4 ps         +9.9 ps
Power, workload at TT                  45.93 mW        41.41 mW        46.07 mW
Leakage at TT                          0.709 mW        0.709 mW        0.743 mW
Standard-cell area                     5,490.8 um2     same die        5,489.1 um2
Port skew, func at SS                  28.5 ps (40)    28.5 ps         45.7 ps
Clock-pin slew at TT                   50.75 ps (60)   50.75 ps        50.1 ps
Static IR drop, VDD and VSS            1.82%, 1.78%    1.64%           1.82%
=====================================  ==============  ==============  ==============

The port registers' buffers cleared the port skew: the worst register is
now 28.5 ps late (u_ingress.levels[24]), and the scan chain ends are within
the limit. The Vt recovery took 0.14 mW off the 1.25 GHz grade (0.034 mW of
it leakage), which leaves 0.07 mW under the goal of 46.0 mW. The figures
were recorded with ``--record`` in runs/signoff.csv.

At commit ddad78f, with the figures recorded, ``signoff run --release``
passed both configurations (29 passed each, record compared)::

    SIGNOFF PASS painter_psa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS painter_psa-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts and hand-off
------------------------

``make own-routed`` in the same folder ran every own script on the block.
All passed but two:

- The own port-skew check stopped on its new row of scan chain ends (chain
  0 ends on a cfg_clk flop, which the core_clk table lacks). It was fixed
  at e09a260 and run again by hand with ``make -k check-routed
  recovery-targets``: IN 12.3 ps, OUT 19.8 ps and chain ends 15.1 ps from
  the mean at SS (limit 40 ps), PASS at SS and FF.
- The routed clock spread, 74.5 ps at SS against 40 ps and 10.8 ps over the
  clock tree stage's estimate of 63.7 ps, which stands open in
  signoff/pending (release 1.3's cause).

=========================================  ==================================
Own check on run 25's block                Result
=========================================  ==================================
Scan shift, 8 chains                       PASS
Four-state reset simulation                PASS, 0 unknown samples of 2,034
Port skew, SS and FF                       PASS (after the fix above)
Placement (check_placed)                   PASS, SLVT 2.9% of 39,348 cells
Floorplan (check_floorplan)                OPEN: starting utilization 53.1%
Slice sites after detailed placement       1,664 of 1,664 within 1 um (100%)
Slice sites after routing                  1,664 of 1,664 within 1 um (100%)
Spares (check_spares)                      PASS, 323 cells (0.82%), 27.4 um
Hold buffers in the final netlist          880 (limit 1,150)
Routed core_clk spread at SS               74.5 ps (limit 40 ps): open
Closure route                              10,337 nets, 1,458 s at 8 threads
=========================================  ==================================

The port-skew check's broken input (PSA_PERTURB=late) also had to be
mended: on this block the first IN register's leaf is driven by a clock
gate, the swap for a delay cell failed (ODB-0045) and the check then
stopped, so ``make signoff``'s expected failure was a stop. The perturbation
now takes the latest IN register on a buffered leaf and stops with status 2
when it cannot swap, and the make also requires the failing IN row::

    perturbed: leaf buffer clock_leaf_buffer_6153 of u_ingress.g_quarter\[3\].in_data_q\[22\]$_DFF_P_ swapped for HB4xp67
    FAIL row in   257 registers, insertion 269.0 to 363.7 ps (mean 282.7), worst 83.5 ps from the mean at u_ingress.g_quarter\[3\].in_data_q\[22\]$_DFF_P_

The other broken inputs (slice sites, SLVT share, clock spread and
estimate, hold buffers, scan chains, reset simulation) failed as they must
in the make's run. So ``make signoff`` exits with a failure, as it must
while an own target misses. ``make handoff`` at e09a260 wrote the views and read them back
(hand-off: PASS), and the LEF's outline and 644 pins (664 shapes) equal
release 1.1's table.
