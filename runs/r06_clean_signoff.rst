Run 06: first routed database from a clean checkout, and sign-off
=================================================================

Run 06 holds the fixes that the sign-off run of run 05 called for: each
memory on a leaf clock buffer of its own, fill without decap cells, a buffer
at each scan port, 20% slew and capacitance margins in repair, and the shift
mode's crossing bound starting at registers. It was built in a fresh clone
with an empty build folder, at 8 threads (``make -f flow/flow.mk gds``, then
``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``). Synthesis,
floorplan and placement ran at commit 9f1ec23; the clock tree and every
later stage at commit 70eb9d4, whose only change is the memories' leaf
buffers, so the earlier stages' inputs were unchanged by content. The
sign-off command ran at commit 0c53045, which changed only documents.

Global routing finished with no overflow; detailed routing took about 60
minutes and ended with no violation (278,158 um of wire, 443,330 vias).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1               43265          5554           12.84%             0 /  0 /  0
   M2              328540        135119           41.13%             0 /  0 /  0
   M3              385050        140943           36.60%             0 /  0 /  0
   M4              335157         92712           27.66%             0 /  0 /  0
   M5              301909         27995            9.27%             0 /  0 /  0
   M6              240788         73953           30.71%             0 /  0 /  0
   M7              225815          2197            0.97%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1860524        478473           25.72%             0 /  0 /  0

Sign-off
--------

The command gave SIGNOFF FAIL with 24 checks passed and three failed. The
lock check was not applicable in the clone, which has no locked folder
beside it; it passes in the working checkout.

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 29 pins over; worst u_score_window.sums[24]$_SDFF_PP0_/SE 0.3355 ns (at most 0.32)
   FAIL  slack        fail hold/func/FF: -0.004243 ns (at least 0), u_formatter.sym_out_valid$_SDFF_PP0_/QN to u_score_window.sums[89]$_SDFF_PP0_/SI; 8 of 9996 endpoints miss
   FAIL  clocks       fail slew/func/TT: 71.251 ps (at most 60), u_score_window.entry_q[38]$_DFF_P_/CLK; 7 of 4766 pins over
   SIGNOFF FAIL painter_psa (not signed off): 24 passed; failed: slack, clocks, electrical

==========================  ==================  ============  ============
Figure                      Required            Run 05        Run 06
==========================  ==================  ============  ============
Setup, func, SS             >= 0                +8.0 ps       +15.4 ps
Setup, shift, SS            >= 0                -47.1 ps      +149.6 ps
Hold, func, FF              >= 0                +2.5 ps       -4.2 ps
Port skew, core_clk, SS     <= 44.45 ps         32.6 ps       33.9 ps
Clock slew at TT            <= 60 ps            170.3 ps      71.3 ps
Pins over the slew limit    0                   4             29
Router markers              0                   2,373         0
DRC markers                 0                   21            0
LVS shorts                  0                   703           0
Placed cells                about 50,000        42,447        41,160
Utilization (placed)                            60.8%         60.0%
Power                                           43.9 mW       43.4 mW
Macro power                 >= 27 mW            28.1 mW       28.1 mW
Static IR drop              <= 3%               1.66%         1.66%
==========================  ==================  ============  ============

Worst setup path, func mode at SS (from sign-off's timing/func/SS/setup.rpt):

.. code-block:: text

   Startpoint: u_accum.g_group[1].target_q[9]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_accum.g_candidate[6].u_candidate.distance_q[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.4337    0.0194    0.0076    0.0076 ^ core_clk (in)
        2   29.0641    0.0271    0.0250    0.0326 ^ core_clk_pin_buffer/Y (BUFx16f_ASAP7_75t_L)
        2   17.5753    0.0268    0.0740    0.1066 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2    5.9004    0.0129    0.0296    0.1362 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        1    2.4100    0.0091    0.0213    0.1575 ^ delaybuf_20_core_clk/Y (BUFx16f_ASAP7_75t_L)
        5   23.2794    0.0277    0.0247    0.1821 ^ clkbuf_2_1__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
        3   13.0269    0.0193    0.0319    0.2141 ^ delaybuf_11_core_clk/Y (BUFx16f_ASAP7_75t_L)
        4   16.1162    0.0346    0.0491    0.2632 ^ clkbuf_leaf_4_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.4517    0.0339    0.0305    0.2937 ^ u_accum.g_group[1].u_config_gate.u_icg/GCLK (ICGx1_ASAP7_75t_
        4   10.3362    0.0165    0.0297    0.3234 ^ clkbuf_0_u_accum.g_group[1].config_clk/Y (BUFx16f_ASAP7_75t_L
       13   13.4632    0.0191    0.0262    0.3496 ^ clkbuf_2_3__f_u_accum.g_group[1].config_clk/Y (BUFx16f_ASAP7_
                       0.0245    0.0054    0.3550 ^ u_accum.g_group[1].target_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_
        3    6.2108    0.0722    0.0943    0.4493 v u_accum.g_group[1].target_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L
        2   32.5703    0.1123    0.0529    0.5022 v place3715/Y (BUFx3_ASAP7_75t_L)
       15   14.1884    0.0729    0.1462    0.6484 v place3714/Y (BUFx2_ASAP7_75t_L)
        1    1.0323    0.0165    0.0442    0.6926 v _48176_/Y (MAJx2_ASAP7_75t_SL)
        1    0.9850    0.0155    0.0265    0.7191 v _48177_/Y (MAJx2_ASAP7_75t_SL)
        2    1.8151    0.0187    0.0359    0.7550 v _48178_/Y (MAJx2_ASAP7_75t_L)
        1    1.0211    0.0207    0.0270    0.7820 v _48179_/Y (MAJx2_ASAP7_75t_SL)
        4    3.9012    0.0265    0.0344    0.8164 v _48180_/Y (MAJx2_ASAP7_75t_SL)
        1    1.0318    0.0167    0.0284    0.8448 v _48181_/Y (MAJx2_ASAP7_75t_SL)
        9    6.3936    0.0830    0.0433    0.8880 ^ _48184_/Y (AOI21x1_ASAP7_75t_L)
        5    3.3696    0.0466    0.0290    0.9171 v _48215_/Y (INVx1_ASAP7_75t_SL)
        3    5.7754    0.0554    0.0540    0.9711 v _48223_/Y (AO21x1_ASAP7_75t_L)
        1    0.6275    0.0213    0.0484    1.0194 v _48231_/Y (OA211x2_ASAP7_75t_L)
        2    2.6689    0.0313    0.0449    1.0643 v _48232_/Y (OR4x1_ASAP7_75t_SL)
        1    5.5774    0.0357    0.0407    1.1051 ^ _48235_/Y (XNOR2x2_ASAP7_75t_SL)
                       0.0360    0.0018    1.1069 ^ u_accum.g_candidate[6].u_candidate.distance_q[13]$_DFF_P_/D (
                                           1.1069   data arrival time
   
                                 0.8890    0.8890   clock core_clk (rise edge)
                                 0.0000    0.8890   clock source latency
        1    1.8227    0.0160    0.0052    0.8942 ^ core_clk (in)
        2   27.8419    0.0261    0.0215    0.9157 ^ core_clk_pin_buffer/Y (BUFx16f_ASAP7_75t_L)
        2   16.5109    0.0256    0.0650    0.9807 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2    7.0529    0.0148    0.0284    1.0091 ^ clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        2    7.7951    0.0137    0.0235    1.0326 ^ clkbuf_2_2__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2   15.0477    0.0338    0.0337    1.0663 ^ clkbuf_leaf_17_core_clk/Y (BUFx8_ASAP7_75t_L)
        3   13.3563    0.0196    0.0282    1.0945 ^ delaybuf_7_core_clk/Y (BUFx16f_ASAP7_75t_L)
        1    1.7492    0.0252    0.0250    1.1195 ^ u_accum.g_candidate[6].u_candidate.u_distance_gate.u_icg/GCLK
        4    8.1321    0.0141    0.0240    1.1435 ^ clkbuf_0_u_accum.g_candidate[6].u_candidate.distance_clk/Y (B
        9    4.5596    0.0107    0.0209    1.1644 ^ clkbuf_2_3__f_u_accum.g_candidate[6].u_candidate.distance_clk
                       0.0114    0.0013    1.1656 ^ u_accum.g_candidate[6].u_candidate.distance_q[13]$_DFF_P_/CLK
                                -0.0270    1.1386   clock uncertainty
                                 0.0149    1.1535   clock reconvergence pessimism
                                -0.0312    1.1223   library setup time
                                           1.1223   data required time
   -------------------------------------------------------------------------------------
                                           1.1223   data required time
                                          -1.1069   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0154   slack (MET)

Worst hold path, func mode at FF (timing/func/FF/hold.rpt):

.. code-block:: text

   Startpoint: u_formatter.sym_out_valid$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_score_window.sums[89]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.2690    0.0090    0.0031    0.0031 ^ core_clk (in)
        2   28.7346    0.0071    0.0120    0.0152 ^ core_clk_pin_buffer/Y (BUFx16f_ASAP7_75t_L)
        1    5.1873    0.0075    0.0269    0.0420 ^ delaybuf_21_core_clk/Y (BUFx16f_ASAP7_75t_L)
        1    7.4871    0.0070    0.0142    0.0562 ^ delaybuf_22_core_clk/Y (BUFx16f_ASAP7_75t_L)
        1    5.2474    0.0063    0.0156    0.0717 ^ delaybuf_23_core_clk/Y (BUFx16f_ASAP7_75t_L)
        1    4.0250    0.0058    0.0134    0.0851 ^ delaybuf_24_core_clk/Y (BUFx16f_ASAP7_75t_L)
        1    2.5321    0.0052    0.0120    0.0971 ^ clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2   16.7721    0.0120    0.0123    0.1094 ^ clkbuf_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       13   42.3563    0.0227    0.0219    0.1314 ^ clkbuf_1_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
       16   14.4681    0.0167    0.0275    0.1589 ^ clkbuf_leaf_16_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0177    0.0021    0.1610 ^ u_formatter.sym_out_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4404    0.0151    0.0305    0.1915 v u_formatter.sym_out_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7635    0.0052    0.0125    0.2040 v hold7742/Y (BUFx2_ASAP7_75t_L)
        1    1.0950    0.0056    0.0104    0.2144 v hold5396/Y (BUFx2_ASAP7_75t_L)
                       0.0056    0.0001    0.2146 v u_score_window.sums[89]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2146   data arrival time
   
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.8898    0.0106    0.0044    0.0044 ^ core_clk (in)
        2   29.9762    0.0073    0.0137    0.0181 ^ core_clk_pin_buffer/Y (BUFx16f_ASAP7_75t_L)
        2   18.4861    0.0155    0.0557    0.0738 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
        2    6.8125    0.0078    0.0196    0.0935 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        4   25.0176    0.0133    0.0150    0.1084 ^ clkbuf_2_0__f_core_clk/Y (BUFx16f_ASAP7_75t_L)
        3   17.8902    0.0191    0.0291    0.1375 ^ clkbuf_leaf_24_core_clk/Y (BUFx8_ASAP7_75t_L)
        1    2.8860    0.0182    0.0164    0.1539 ^ u_score_window.u_sums_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        8   29.4130    0.0186    0.0177    0.1716 ^ clkbuf_0_u_score_window.sums_clk/Y (BUFx16f_ASAP7_75t_L)
        2    6.5328    0.0079    0.0229    0.1945 ^ clkbuf_3_4_0_u_score_window.sums_clk/Y (BUFx12f_ASAP7_75t_L)
        7    6.7770    0.0070    0.0145    0.2090 ^ clkbuf_4_9__f_u_score_window.sums_clk/Y (BUFx16f_ASAP7_75t_L)
                       0.0072    0.0005    0.2095 ^ u_score_window.sums[89]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2175   clock uncertainty
                                -0.0030    0.2145   clock reconvergence pessimism
                                 0.0043    0.2188   library hold time
                                           0.2188   data required time
   -------------------------------------------------------------------------------------
                                           0.2188   data required time
                                          -0.2146   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0042   slack (VIOLATED)

Causes, read from these reports:

- The 29 slew misses are scan_en leaves at SE pins of the score window's sum
  registers, which repair left just under the limit with estimated
  parasitics. In shift mode they time with 150 ps to spare.
- The eight hold misses are scan links into the score window, 4.2 ps short at
  FF with extracted parasitics after the flow's hold repair met its 10 ps
  margin with estimates.
- The seven clock pins over 60 ps hang on one gated leaf of the score
  window (entry_q).

All three are small, local and on a routed database that is otherwise clean,
so they are left to an ECO stage on the routed database (hold buffers on the
eight links, a stronger buffer on that clock leaf and on the scan_en leaves).
That stage is not written yet; the misses stand in signoff/pending.

The own scripts ran on the same database after the command (``make
own-routed`` inside ``make signoff``); their results are in the README.
