.. ----------------------------------------------------------------------------
.. synthesis-28c338d.rst  First synthesis at full size, cells by unit
.. ----------------------------------------------------------------------------

=====================================
Synthesis of commit 28c338d, by unit
=====================================

Both levels were synthesized from commit 28c338d with ``make synth-part`` and
``make synth-top`` (slow corner libraries, RVT and LVT, scan flops and clock
gates in the netlist). The tables below were written by
``scripts/cell_counts.py`` from the two netlists. The top was synthesized
with the partition as a black box, so its table holds the top's own logic.

Partition
=========

The partition has 64,805 cells, 13,722 of them registers, and nine macros.

.. code-block:: text

   ===================  =========  =========  =========  =========  =========  =========
   unit                     cells  registers      macro        RVT        LVT       SLVT
   ===================  =========  =========  =========  =========  =========  =========
   (level glue)              2516        157          0       2313        203          0
   u_coef                    7095       1976          0       6474        621          0
   u_coef0                    192         14          1        189          2          0
   u_coef1                    174         14          1        169          4          0
   u_coef2                    175         14          1        172          2          0
   u_egress                  4753        699          0       3301       1452          0
   u_ingress                 2993        869          0       2837        156          0
   u_lanes                   1457        394          0       1374         83          0
   u_lanes.g_lane[0]         6735       1196          0       4537       2198          0
   u_lanes.g_lane[1]         6545       1196          0       4387       2158          0
   u_lanes.g_lane[2]         6521       1196          0       4366       2155          0
   u_lanes.g_lane[3]         6563       1196          0       4405       2158          0
   u_rls.u_memory            2850        625          4       2680        166          0
   u_rls.u_pairing           1861        437          0       1392        469          0
   u_rls.u_probe_store        715        246          1        713          1          0
   u_rls.u_sequencer        13252       3390          0      12276        976          0
   u_sched                    339         88          0        339          0          0
   u_tbuf                      69         15          1         68          0          0
   total                    64805      13722          9      51992      12804          0
   ===================  =========  =========  =========  =========  =========  =========
   
   SLVT share 0.0% of 64796 standard cells.

Top
===

The top's own logic has 61,398 cells, 23,595 of them registers, and six
partition instances.

.. code-block:: text

   ============  =========  =========  =========  =========  =========  =========
   unit              cells  registers      macro        RVT        LVT       SLVT
   ============  =========  =========  =========  =========  =========  =========
   (level glue)       1471        333          6       1417         48          0
   u_apb               308         86          0        305          3          0
   u_apb_reset           5          2          0          5          0          0
   u_bist              440        105          0        430         10          0
   u_collector       11014       6891          0      10939         75          0
   u_core_reset          4          2          0          4          0          0
   u_hub             13389       7766          0      13127        262          0
   u_obs_queue        5716       3528          0       5696         20          0
   u_port_reset          3          2          0          3          0          0
   u_regs             2309        574          0       2133        176          0
   u_solver          26294       4119          0      18761       7533          0
   u_tap               442        185          0        439          3          0
   u_tap_reset           3          2          0          3          0          0
   total             61398      23595          6      53262       8130          0
   ============  =========  =========  =========  =========  =========  =========
   
   SLVT share 0.0% of 61392 standard cells.

Lane count
==========

``LANES`` stays at 4. At four lanes a partition has 64,805 cells before
placement, already above the plan's 50,000, and a fifth lane adds about
6,600 cells of lane datapath, which takes the partition further from that
figure. Five lanes also miss the latency limit: the issue takes
ceil(256/5) + 2 = 54 cycles and the fixed part 24, so a tone needs at least
78 cycles against 256/5 + 26 = 77.2.

The design is therefore larger than planned at both levels. Six partitions and
the top give 450,228 synthesized cells against the plan's 330,000 placed
instances. The largest shares above plan are the RLS sequencer (13,252 cells
in each partition), the solver (26,294) and the link buffers of the hub and
collector (24,403 together, 14,657 of them registers). Both levels stay within
the specification's size check of 1.5 times the planned cells (partition
100,000, top 60,000).
