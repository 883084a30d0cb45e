Run S: the clock tree kept out of the repair at global route
============================================================

Run S is main at 07aad14 (RTL of d593cbf) built in run R's build folder. Its synthesis, floorplan, placement and
clock tree stages have the same inputs as run R's and were reused by their stamps; the global route stage ran
again, because ``flow/post_grt.tcl`` changed, and the detailed route followed it. Both ran on the stage's
pinned thread counts (8 and 10).

Cause of run R's -35.4 ps
-------------------------

Run R's global route stage ended at -35.4 ps setup at SS, against -10.0 ps for run Q with the same repair
script. Its worst path, timed again on run R's ``5_1_grt.odb`` with global-route parasitics (scratch session,
``report_checks -format full_clock_expanded``), launched at 438.3 ps and captured at 335.8 ps:

.. code-block:: text

   launch  clk -> 4 delay buffers -> register tree (8 BUFx12_ASAP7_75t_L) -> head_select[8]/CLK   438.3 ps
   capture clk -> clkbuf_0_clk (BUFx12_ASAP7_75t_SL) -> delaybuf_32_clk (SL) -> clkbuf_1_1_0_clk (SL)
               -> delaybuf_10_clk (SL) -> clkbuf_2_3_0_clk (SL) -> clkbuf_3_7_0_clk (SL)
               -> delaybuf_1_clk (SL) -> clkbuf_leaf_45_clk (SL) -> u_staging/u_ghash/operand_gate
               -> 2 BUFx12_ASAP7_75t_L -> operand[53]/CLK                                      335.8 ps
   slack -35.4 ps (data path 829 ps, clock skew against it 102.5 ps)

The eight buffers between the clk port and the GHASH operand gate were SLVT on the global-route database and
LVT on the tree's (``4_1_cts.odb``: all 2,311 tree buffers BUFx12_ASAP7_75t_L; ``5_1_grt.odb``: 8 of them
BUFx12_ASAP7_75t_SL; runs P's and Q's ``5_1_grt.odb``: none). The setup repair at global route had swapped them (its
``VTSwapSpeed`` move; 448 Vt swaps in all), which made the operand gate's 128 registers capture about 90 ps
early, and the 10% of endpoints that the bounded repair works on ended there. The repair's iteration table read
-11.5 ps before its last row and -35.4 ps in it.

Fix (07aad14): ``flow/clock_protect.tcl`` walks the clock nets from the ``clk`` and ``ring_clk`` ports through
buffers, inverters and clock gates and sets each such cell dont_touch for the repair at global route and in the
ECO stage, and releases them after it. On run R's global-route database it found 3,170 cells (2,319 BUFx12, the
105 clock gates, the tree's load inverters), and it fails when a clock port has no net (seen once, with
``ring_clk`` disconnected in a scratch session). The repair after the tree is unchanged: it swapped no tree
buffer in runs P, Q and R.

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage    Overflow
   M2      1285651    543407   42.27%   0
   M3      1738566    669152   38.49%   0
   M4      1339513    402719   30.06%   0
   Total   9302619   2135647   22.96%   0       wirelength 1,517,737 um, 155,319 nets, routing 12 min 27 s
   worst slack max -48.0, min -2.5                                 (before the repair)
   clock_protect: 3170 clock buffers and gates set dont_touch
   setup repair   final: WNS +0.010 ps, 0 violating endpoints       (run R: -35.447 ps, 107)
   [INFO RSZ-0051] Resized 478 instances: 30 up, 0 up match, 0 down, 448 VT
   [INFO RSZ-0032] Inserted 424 hold buffers.
   port_buffers: 18 added, 0 older ones removed, 37 moved back to their port
   worst slack max 0.0, min 6.3                                    (end of the stage)
   Elapsed time: 51:42.86, peak memory 5,170,248 kB               (beside a CI dry run)

Timed again in a scratch session with global-route parasitics at SS: setup WNS 0.0 ps, TNS 0.0, hold +20.2 ps;
the 8 buffers to the operand gate are LVT again, and the worst paths are spread over the staging unit's output
groups and the keystream stages within 0.7 ps of zero. With no overflow and setup met, the detailed route started
on the stage's gate (``worst slack max`` at least -19 ps, 2% of the period).

Where the tree's skew lies
--------------------------

The tree is run R's (own clock report after the tree: 176.1 ps of skew at SS with placement estimates). On run
S's global-route database, at SS with global-route parasitics, the latest rising arrival at each of the 21,207
``clk`` sinks (scratch script; registers and the memory clock pins, not the clock gates' own pins) reads:

.. code-block:: text

   arrival (ps)  sinks
   340-369           4   single registers on clock_slew buffers (clkslew_*)
   400-409         194   keystream recirculation branch, leaves of 16
   410-419          18
   420-429       2,852
   430-439       5,762
   440-449       8,115
   450-459       3,829
   460-469         432   latest: admission request FIFO slot 1, 467.8
   477.8             1   u_tag_mem/u_ram/clk (clkmem buffer fed from clkbuf_6_46_0_clk_regs)

   ungated   7,914 sinks, 416.1 to 477.8, mean 446.3
   gated    13,293 sinks, 345.7 to 467.8, mean 439.3
   worst spread inside one leaf 3.8 ps

21,009 of the 21,207 sinks lie within 410 to 470 ps. The spread of 132 ps comes from five sinks: the four
register clock pins that ``flow/clock_slew.tcl`` moved to a buffer of their own after the tree (345.7 to
368.0 ps; the recirculation branch's own leaves read about 401 ps; the tree builder had hung these pins on
upper-level nets, whose names they carry, and the new buffer is fed from the net above that), and the tag memory's clock pin (477.8 ps).
Without them the spread is 400.2 to 467.8 ps, 67.6 ps. The clock slew split thus trades slew for skew: the
next tree should give each split buffer the delay of the level it skips (a delay cell in front of it, sized by
the same arrival query as ``flow/clock_balance.tcl``), and delay the recirculation branch, about 40 ps early,
as the balance step does for other gates. Neither is in run S, whose tree stage was reused from run R.

Detailed route
--------------

The detailed route ran on 10 threads with the schedule of 07aad14, which drops the router's third pass that rips
up every net, alone on the machine but for scratch analyses on 3 to 4 threads at lower priority:

.. code-block:: text

   route_steps: pass 0 (14 0 3 8 0 8 0.95 1 1) violations 38770, 72 min, memory 23.6 GB, peak 27.7 GB
   route_steps: pass 1 (14 -5 3 8 8 8 0.95 1 1) violations 8069, 146 min, memory 24.6 GB, peak 30.2 GB
   route_steps: pass 2 (7 0 8 8 32 16 0.95 0 0) violations 226, 195 min, memory 32.2 GB, peak 36.4 GB
   route_steps: pass 3 (7 -1 8 8 32 16 0.95 0 0) violations 1, 200 min, memory 31.2 GB, peak 36.4 GB
   route_steps: pass 5 (7 -3 8 8 32 16 0.95 0 0) violations 0, 202 min, memory 31.2 GB, peak 36.4 GB
   route_steps: 49 passes planned, 6 run, 0 violations left, peak memory 36.4 GB
   Elapsed (wall clock) time: 3:40:45     Maximum resident set size: 38,165,412 kB (36.4 GiB)

No router violation is left, with no swap, 11.6 GiB under the machine's 48 GiB. Against run P (same schedule
with the third rip-up pass, 4 h 24 min), the first two passes ran slower (72 and 74 min against 59 and 69), and
the first marker pass took 8,069 violations to 226 in 49 min, where run P's third rip-up pass had taken 75 min to
go from 8,088 to 7,716. The stage took 44 min less.

Final stage and build folder
----------------------------

The final stage (fill, final report, GDS) ran at 16ba6c3, whose stage inputs equal 07aad14's, in 890 s with the
ECO stage skipped (``FLOW_ECO=0``). The report counts 363,789 instances with fill (21,297 flip-flops, 105 clock
gates, 2,322 clock buffers, 18,753 repair buffers, 10 macros) and 54,347.2 um2 with fill. The layout picture
``runs/route-s.png`` is drawn by ``flow/save_image.py`` from ``6_final.def``.

Two slips in this session touched the build folder and were repaired. A first call of the own checks with 3
flow threads (the stages are pinned at 8) ran the synthesis stage again before it was stopped; its netlist is
byte for byte the netlist that the CI dry run of 07aad14 synthesized on 8 threads, once the folder names are
replaced. A scripted check of the stage stamps then removed every stamp, with the databases untouched; the stamps
were written again from the stage commands that ``make -n`` gives at 8 threads, and each of the eleven stamps
through the global route equals the hash that the stage logs had printed. Stopping the first call also stopped
the first sign-off run, after its function group; the sign-off run was started again.

Own clock report on the routed block
------------------------------------

``make flow-clock-report`` on run S's ``6_final`` (extracted parasitics read back as SPEF), func mode:

.. code-block:: text

   clock_report: func SS clk sinks 21207 insertion min 329.4 mean 419.7 max 452.1 ps skew 122.7 ps
   clock_report: func SS clk port registers 1785, mean arrival 392.9 ps, worst offset -21.8 ps, 0 outside 47.2 ps
   clock_report: func SS clk worst clock-pin slew 33.8 ps at u_admission/u_iv_fifo/g_slot[1].word[39]$_DFF_P_/CLK
   clock_report: func SS hold buffers 5747
   clock_report: func TT clk sinks 21207 insertion min 240.0 mean 307.5 max 337.0 ps skew 97.0 ps
   clock_report: func TT clk worst clock-pin slew 28.8 ps at u_admission/u_iv_fifo/g_slot[1].word[39]$_DFF_P_/CLK
   clock_report: FAIL clk skew 122.7 ps over the budget of 50.0 ps

Against run P's routed block: every port register within the window again (worst offset -21.8 ps against
-34.8), the worst register clock-pin slew 28.8 ps at TT against 69.7 (no pin near the 60 ps limit, the clock slew
split's work), and skew 122.7 ps at SS against 104.5. At global route the ends were the four split pins and the
tag memory's clock pin (above); which pins set the routed block's ends was not read.
