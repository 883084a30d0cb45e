Run R: synthesis with the admission arrays kept as entries, to the clock tree
=============================================================================

Run R is main at 2972ca7 (RTL of d593cbf) built from an empty build folder on 8 threads: the synthesis of
ad5af93, which maps the admission unit's register arrays one entry a word, the grid with M8 straps every 6.25 um
in the bump rows (cbfb978), the port buffer fixes (1749ab0, 2cf9599) and the clock slew split (653f438). It ran
beside a CI dry run at lower priority. The figures are the flow's own, at SS with placement parasitics.

.. code-block:: text

   synthesis       145,944 cells (synth_stat); flip-flops named u_admission/if_epoch[0..63][0..7] as in the RTL
   placement       clk WNS +0.4 ps, TNS 0.0 (func, SS); 145,505 cells, 20,455.6 um2, utilization 57.1%, SLVT 0.7%
   clock tree      clock_slew: 6 clock nets split, limit 55.0 ps at SS
                   clock_balance: 4 rounds, worst gate offset -21.4 to -11.7 ps, 13 gates delayed
                   before repair: wns -170.29, tns -18423.85
                   Inserted 5323 hold buffers.
                   port_buffers: 0 added, 0 older ones removed, 37 moved back to their port
                   port_names: 0 port nets renamed to their port
                   after repair: wns -18.04, tns -983.68, worst hold slack +8.76

   make flow-clock-report FLOW_CLOCK_STAGES=4_cts
   clock_report: func SS clk sinks 21207 insertion min 405.5 mean 486.5 max 581.5 ps skew 176.1 ps
   clock_report: func SS clk port registers 1785, mean arrival 454.6 ps, worst offset -24.9 ps, 0 outside 47.2 ps
   clock_report: func SS clk worst clock-pin slew 39.5 ps at u_keystream/stage[15].pass$_DFF_P_/CLK
   clock_report: func TT clk sinks 21207 insertion min 315.1 mean 373.9 max 469.9 ps skew 154.8 ps
   clock_report: func TT clk worst clock-pin slew 32.9 ps at u_keystream/stage[15].pass$_DFF_P_/CLK

Against run P's tree (flow of 1dc7a12): setup after the tree -18.0 ps against -41.6, TNS -984 ps against -6,256,
hold buffers 5,323 against 5,344, and the worst clock-pin slew at TT 32.9 ps against 82.8 (no pin over 60 ps,
against 7), so the slew split works on this tree. The skew is worse, 176.1 ps at SS against 137.6; where its ends
lie on this tree has not been read.

Global route (2,639 s) had no overflow (22.96% of the resources used, 1,517,737 um of wire). Setup read -48.0 ps
and hold -2.5 ps at its start; the bounded setup repair ended at -35.4 ps, worst at
``u_staging/u_ghash/operand[53]``, and the hold repair added 506 buffers (+6.8 ps at the end). The port buffer step
added 18 buffers and moved 37 back to their ports, and renamed no port net. Run Q's repair at the same stage had
ended at -10.0 ps, so -35.4 ps is over the 2% of the period at which the detailed route should start; the GHASH
operand paths have not been read yet. The detailed route was not started.
