# Four-state reset simulation

The testbench `reset_xsim_tb.sv` runs `painter_psa` in Icarus Verilog from
power-up, where every register of the design starts unknown. Inputs are known
throughout: sym_in_valid and sym_in_data take random values every core_clk
cycle, and scan_en and scan_in are 0. Each reset pin is held low for the
minimum time given in the Painter-PSA specification (Resets), which is 8
core_clk cycles for core_rst_n and 4 cfg_clk cycles for cfg_rst_n.

The run has four steps:

1. Power-up with both pins low from time 0.
2. Core reset alone.
3. Cfg reset alone.
4. Both resets asserted at the same instant.

Steps 2 to 4 start at a random point of the clock periods, at least 50 ps away
from every clock edge. Each step lasts at least 400 core_clk cycles after the
last pin release.

## Checks

Each output is sampled at the falling edge of its clock, from the release of
its own domain's reset pin to the end of the run.

| Output | Clock | Must be known |
|---|---|---|
| sym_out_valid | core_clk | always |
| sym_out_start[31:0] | core_clk | always |
| sym_out_data[255:0] | core_clk | while sym_out_valid is 1 |
| reg_ack | cfg_clk | always |
| reg_rdata[31:0] | cfg_clk | while reg_ack is 1 |
| scan_out[7:0] | | not checked |

scan_out is not checked because it is tied to 0 in the RTL and carries flop
contents, datapath included, only after scan insertion.

After each step the testbench reads LOCK_LIMIT, writes it with a random value,
reads it back and reads ID. The first request waits for the fourth cfg_clk
edge after a cfg reset, because the port samples reg_req from that edge. After
a core reset alone the request goes out at once and waits while the core is in
reset. An access error is counted for a missing reg_ack within 64 cfg_clk
cycles, for a read value other than the expected one and for a nonzero
reg_rdata after a write. LOCK_LIMIT must read its reset value 0x00400400 after
every core reset.

The last line of the log is PASS or FAIL with the number of unknown samples
and access errors.

## Running

    make reset-xsim

This runs `scripts/reset_xsim.sh`, which compiles with `iverilog -g2012` and
runs `vvp`. The script exits with 0 on PASS, 1 on FAIL and 2 when the
simulation cannot be built, exceeds its time limit (600 s, or
RESET_XSIM_TIMEOUT) or ends without a PASS or FAIL line. Logs are written to
build/xsim. `--seed N` changes the phase of cfg_clk, the reset instants and the
stimulus.

`make reset-xsim-bad` runs two broken variants, each of which must end with a
FAIL line:

| Option | Change | Result |
|---|---|---|
| `--break no_cfg_reset` | cfg_rst_n is never asserted | reg_ack stays unknown and no access is acknowledged |
| `--break short_core_reset` | core_rst_n is low for 2 core_clk cycles | sym_out_valid and sym_out_start are unknown after the release, until the reset takes effect |

## Models

| Cell | Model |
|---|---|
| fakeram_256x64 | `$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v`, with its specify block cut out in build/xsim |
| fakeregfile_128x64 | `rtl/models/fakeregfile_128x64.sv` |
| ICGx1_ASAP7_75t_L | `ICGx1_ASAP7_75t_L.v` beside this file |

Icarus cannot parse the edge-sensitive path declaration in the specify block
of the kit's memory model, so the script removes that block from a build copy
and leaves the rest unchanged. The kit has Verilog models only for the R
flavour of its cells, so the L clock gate is modelled here with the function of
ICGx1_ASAP7_75t_R, a latch that is open while CLK is low. The concurrent
assertions of psa_score_window are skipped (`-gsupported-assertions`) because
Icarus does not support them. The main testbench checks them.

## Limits

RTL simulation is optimistic about unknowns, because an if or case statement
on an unknown condition takes one branch. A pass therefore does not show that
the netlist resets cleanly.

A reset is caught as too short only when its pin is released before the reset
takes effect. A core reset of 3 to 7 cycles passes, because the 8-cycle minimum
only makes the core-in-reset flag visible to cfg_clk, and missing that flag
leaves no unknown state.
