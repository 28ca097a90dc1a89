# Mend tests

Two testbenches check release 1.5's two mends on `painter_psa` at the top
level. Both run in Verilator, which is two-state, so a flop or latch that
Icarus would leave unknown starts here from a real 0 or 1, as in silicon.
`run.sh` builds a testbench with the design files of design.json, the clock
gate and tie cell models of tests/xsim and a copy of the kit's
fakeram_256x64 with its specify block cut out, then runs it and prints a
PASS or FAIL line last. It exits with 0 on PASS, 1 on FAIL and 2 when the
test could not be built or run, or when its stimulus did not reach the state
that the test needs.

## Power-up access

`powerup_tb.sv` powers the block up with every flop and latch at a random
value (`+verilator+rand+reset+2`) and both clocks at random phases. reg_req
stays low and sym_in_valid stays 0. Eight cfg_clk edges after both resets
have ended, the host reads every address from 0x00 to 0xFF, reads ID, the
read-write registers and EVENTS a second time, and then writes LOCK_LIMIT
while a core reset alone is in effect.

| Runs | Start state | core_rst_n low | cfg_rst_n low |
|---|---|---|---|
| 8 directed, seeds 1 to 8 | random, except that the port holds a write of a random value to LOCK_LIMIT with its request level 1 and has not begun its reset, and the core is already in reset with its acknowledge 0 on both sides of the crossing | through core_clk edge 8 | through cfg_clk edge 4 or 5 |
| 64 random, seeds 101 to 164 | random | 8 to 16 core_clk edges | 4 to 8 cfg_clk edges |

The directed state is set by hierarchical assignment at time 0. A directed
run that finds the planted write gone when the core leaves its reset ends as
a setup failure.

| Check | Failure reported |
|---|---|
| Every read returns the reset value of the interface description, with ID 0x50534133 (SCORE[0], SCORE[1] and BINS[0] to BINS[7] are not reset and are not compared) | register away from its reset value |
| From core_clk edge 4 on, every access that the core serves (psa_regs serve) belongs to a host request | access the host did not make |
| From cfg_clk edge 4 on, reg_ack is high for one cycle and only for an outstanding request | stale acknowledge |
| A write raised while a core reset alone is in effect is acknowledged after the reset and reads back | write during a core reset |

## LOCK_LIMIT edge

`lock_limit_tb.sv` runs full-rate traffic with the reset values of SLICER,
WEIGHT, TARGET and PILOT, so the pilot sequence is all zero. The pilot is at
position 21 and carries +100 in all four components. The data levels repeat
every 256 blocks. Each block has 63 amplitudes of every level, 154 blocks
have one amplitude moved from level 1 to level 2, and the first data level
changes between neighbouring blocks 136 times a cycle. Once the window is
full the sums are therefore constant: 308 for offsets -4 to 0, 580 for +1 to
+3, so the best candidate is 4 with a best sum of 308 and a margin of 272.
The repetition also keeps the kit memory model exact, although it ORs every
write into the old word. LOCK_LIMIT is 0x0000012E from the start, so every
entry fails on its sum and block lock never rises. The window is full at
core_clk edge 10,532.

The test then makes 16 attempts of two writes each: 0x0134FFFF, which fails
every entry on its margin instead, and 0x0000012E back. Each write is placed
by holding cfg_clk low until the middle of the core_clk cycle three edges
before its target edge. The targets are the next E14 edge plus an offset
that steps through 0, +1, -1, +2, -2, +3, -3 and +4, so every phase of the
entry period is covered twice. The served edge counts as E14 when argmin
stage 1 (psa_score_window first_valid_q) holds an entry before it. On the
mended RTL the offset 0 writes land on E14, which gives four E14 writes, two
in each direction.

| Check | When |
|---|---|
| sym_out_valid is 0 | every core_clk cycle |
| STATUS block_lock is 0 | five entries after each write |
| EVENTS is unchanged | five entries after each write |
| fill counter 256, best sum 308, margin 272, frame lock and both polarizations resolved (setup) | every core_clk cycle after the window is full |
| at least one write of each value served at E14 (setup) | end of the run |

A top-level testbench was chosen over a bench of psa_score_window alone,
because the failure is seen at the ports (a released start beat) and in
EVENTS, and the top level was practical.

## Running

| Target | Action |
|---|---|
| `make mend-tests` | both tests on rtl/, which must pass |
| `make mend-tests-bad` | each patch applied to a copy of rtl/ under build/mend/bad, where the matching test must end with status 1 and its own FAIL line |
| `make mend-premend` | both tests on release 1.4.1's RTL (55403dc with its eco/rtl.patch) under build/mend/premend, where both must fail |

`tests/mend/mend.mk` can be included from the top Makefile or used with
`make -f tests/mend/mend.mk`. `run.sh` takes the test name and
`--rtl DIR`, `--out DIR`, `--id HEX` (the ID that the power-up test expects)
and `--runs DIRECTED RANDOM`. The C++ build uses four threads and every run
one.

| Patch | Mend undone | Required last line |
|---|---|---|
| `fault_powerup.patch` | the cfg_rst_n synchronizer into core_clk and the core's register-port-in-reset flag | `FAIL: powerup: ... with an access the host did not make (... read of 0x04 (LOCK_LIMIT) gave ...` |
| `fault_lock_limit.patch` | the sum test registered at argmin stage 2 beside the margin threshold | `FAIL: lock_limit: block lock rose or beats were released after N of M LOCK_LIMIT writes of 0134ffff served at E14 ...` |

## Results

The tests were run on rtl/ at commit dbed347 (unchanged at 2643b1b) with
Verilator 5.046 and the kit model from `$FLOW_HOME/platforms/asap7/verilog`.
Each build takes 12 to 14 s of the wall time.

| Run | Wall time | Last line |
|---|---|---|
| powerup on rtl/ | 18.6 s | `PASS: powerup: 72 power-ups (8 directed, 64 random), no access the host did not make and every register at its reset value` |
| lock_limit on rtl/ | 15.0 s | `PASS: lock_limit: 32 LOCK_LIMIT writes, 4 of them served at E14, block lock stayed low and nothing was released` |
| powerup, fault_powerup.patch | 20.4 s | `FAIL: powerup: 9 of 72 power-ups failed, 9 with an access the host did not make (seed 1: first read of 0x04 (LOCK_LIMIT) gave b722072d, expected 00400400)` |
| lock_limit, fault_lock_limit.patch | 14.9 s | `FAIL: lock_limit: block lock rose or beats were released after 2 of 2 LOCK_LIMIT writes of 0134ffff served at E14 (0 of 2 back to 0000012e, 0 off E14); first: sym_out_valid 1 with sym_out_start 01000000 at core edge 10665, attempt 0` |
| powerup, release 1.4.1 with `--id 50534132` | 19.7 s | same line as with fault_powerup.patch |
| lock_limit, release 1.4.1 | 13.9 s | same line as with fault_lock_limit.patch |

On the faulted copies all eight directed power-ups fail and one random
power-up of 64 (seed 129, a read of address 0xFA) does. With the faulted
score window, block lock rises at the E15 edge after each 0x0134FFFF write
served at E14, a start beat leaves with sym_out_start 0x01000000 and the next
entry clears lock again, which EVENTS counts as a block fall. A copy in which
the margin limit is taken one edge after the sum limit instead fails on the
writes back to 0x0000012E.

## Limits

- Both testbenches name internal signals. The power-up test sets the port's,
  the synchronizers' and the core's state and counts psa_regs serve, and the
  LOCK_LIMIT test finds E14 from first_valid_q and checks its preconditions on
  the window's outputs. A renamed signal stops the build with status 2.
- A random power-up finds the power-up fault in only about one run of 64, so
  the directed runs carry that test. A spurious write to an unlisted or
  read-only address is seen only by the serve count.
- STATUS is read about 40 core_clk cycles after a write, while a block lock
  pulse from the LOCK_LIMIT fault lasts one entry (8 cycles), so in practice
  only sym_out_valid and EVENTS catch it.
- The LOCK_LIMIT traffic is synthetic and runs with memories cleared at
  power-up, because the kit memory model ORs writes into random contents.
