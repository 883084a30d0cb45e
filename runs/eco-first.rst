First ECO on the routed block (run F)
=====================================

The ECO stage was tried on a copy of run F's routed and filled database (``5_3_fillcell.odb``), with the
constraints and flow files of cee0982 to 0572497, to mend the hold, slew and port-buffer misses that the whole
sign-off run found (``runs/signoff-first.rst``). Setup repair was left out (``DPE_ECO_SETUP_PASSES`` = 0): a first
attempt with 200 passes had not moved the worst setup slack (-273.7 ps) after 25 minutes and was stopped, and a
setup miss of that size is the RTL's, not an ECO's.

Repair
------

With the extracted parasitics read into both corners, the flow's own timing agreed with sign-off's within 0.2 ps:

.. code-block:: text

   eco: before repair
   worst slack max -343.3
   worst slack min -80.5
   eco: setup endpoints failing 3006
   eco: hold endpoints failing 2065
   port_buffers: 11 added          (cpl_data[31:27], scan_in[5], scan_in[7], scan_out[1], scan_out[4..6])
   [INFO RSZ-0038] Inserted 158 buffers in 181 nets.
   [INFO RSZ-0046] Found 4503 endpoints with hold violations.
       final |       0 |    9956 |            0 |    +2.1% |  10.000 |   0.000 |
   [INFO RSZ-0032] Inserted 9956 hold buffers.
   eco: 10125 cells added, 1 moved or resized, 17570 nets touched, 7445 wires removed

Only new cells were legalized (largest move 20.6 um), the wires of the 17,570 touched nets were cleared, and they
were routed globally without overflow. Repair and global routing took about 45 minutes on 6 and 8 threads, most of
it in the incremental global route.

Detailed route
--------------

The detailed route did not finish. In the repair session on 8 threads, the kernel stopped the process for memory
at 42.8 GB during the router's first pass. The stage was then split (``flow/eco_route.tcl`` routes
``5_4_eco_grt.odb`` in a fresh session), and on 4 threads the router had reached 37.5 GB at 10% of its first pass
after 25 minutes, when it was stopped to keep the machine's other runs (CI among them) alive. Although only
17,570 of about 180,000 nets had lost their wires, the router's memory grew as in a first route (47.8 GB on 10
threads in run F), so an ECO route on this machine must run alone. ``FLOW_ROUTE_THREADS`` (4) now sets the
router's threads for both routes.

Not done
--------

No routed ECO database exists, so the hold and slew figures after the ECO are the repair's estimates only, and no
sign-off run was made on it. The next routed run of the current RTL repairs hold and slew after global routing
(``flow/post_grt.tcl``), before the first detailed route, and then goes through the same stage.
