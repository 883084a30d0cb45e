Timing models at every corner
=============================

The hand-off's Liberty models are written one corner and mode to a session (``flow/views.mk``), so that no
model takes another corner's delays: with several corners loaded in one session, a fast model gets the slow
clock-to-output and hides hold misses at the top. Until this change ``make views-check`` compared only the SS
func model with the block's own port timing. It now compares the func model of each corner, SS, TT and FF, with
the block's port timing at that corner (``scripts/check_timing_model.py --corner``).

Run on run T's views (``make views`` of eae6b4c on run T's ``6_final``), with the check of this commit, TT and
FF each in a session of its own on 3 threads:

.. code-block:: text

   TT: setup, 391 ports, worst difference -0.000 ps (setup key_data[14] rise clk rise)
   TT: hold, 389 ports, worst difference +0.000 ps (hold desc_data[54] fall clk rise)
   TT: clock_to_output, 194 ports, worst difference -1.498 ps (clock_to_output scan_out[0] rise clk rise)
   TT: check_timing_model: PASS (tolerance 3.0 ps)
   FF: setup, 391 ports, worst difference -0.000 ps (setup pay_in_data[5] fall clk rise)
   FF: hold, 389 ports, worst difference +0.000 ps (hold pay_in_data[17] fall clk rise)
   FF: clock_to_output, 194 ports, worst difference -1.397 ps (clock_to_output scan_out[0] rise clk rise)
   FF: check_timing_model: PASS (tolerance 3.0 ps)

The SS figures are those of the own checks on run T (0.000 ps for setup and hold, 1.691 ps for clock to output).

The check fails on the fault that it is there for. The SS model compared with the FF port timing, as a fast
model with slow delays would be (``--lib dpe_func_SS.lib --corner FF --timing port_timing_func_FF.txt``),
exits 1:

.. code-block:: text

   FAIL: clock_to_output cpl_data[0] fall clk rise: model 531.31 ps, block 311.02 ps, +220.29
   check_timing_model: setup, 391 ports, worst difference +200.806 ps (setup ring_in_valid fall ring_clk rise)
   check_timing_model: hold, 389 ports, worst difference +108.747 ps (hold scan_in[2] fall clk rise)
   check_timing_model: clock_to_output, 194 ports, worst difference +315.447 ps (clock_to_output scan_out[0] fall clk rise)
   check_timing_model: FAIL, 1934 differences (tolerance 3.0 ps)

The shift-mode models are written but not compared; the selftest of ``make views-check-selftest`` still plants
its faults in the SS func model only.

Shift-mode models
-----------------

Since this record's first form, ``make views-check`` also compares the shift-mode model of each corner with the
block's port timing in the shift mode (``--mode shift``). Its first run, on run T's SS shift model (views of
eae6b4c on run T's ``6_final``, a session of its own on 3 threads):

.. code-block:: text

   check_timing_model: setup, 250 ports, worst difference -0.000 ps (setup pay_in_data[84] rise clk rise)
   check_timing_model: hold, 250 ports, worst difference +0.000 ps (hold pay_in_data[111] rise clk rise)
   check_timing_model: clock_to_output, 192 ports, worst difference -1.200 ps (clock_to_output cpl_data[2] rise clk rise)
   check_timing_model: 442 ports compared; 161 without an arc on either side: VDD VSS cpl_data[27] ...
   check_timing_model: PASS (tolerance 3.0 ps)

The 161 ports without arcs are untimed on both sides in the shift mode, under its case analysis; which of them
the shift mode should time was not read. The TT and FF shift models of run T were not compared.
