Placement with driver sizing (place-2)
======================================

Run place-1 of the partition at ``SLOTS`` = 20 missed the period by 1.355 ns
(CI's placement of the RTL of the commit that bounded ``scan_en``). The worst
path had almost no logic depth to speak of. It was slow because ``repair_design``
had left single-drive cells on heavily loaded nets:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
       3  0.258  1.319   1.276   1.276 v u_slot_engine.user_d[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1  0.157  2.119   1.739   5.950 v _40940_/Y (sg13g2_nand3_1)
       3  0.055  0.788   1.095   7.045 ^ _40942_/Y (sg13g2_nand2_1)
                                 9.408 ^ u_code_gen.g_state[15].c2$_DFF_PN0_/D
                                -1.355   slack (VIOLATED)

Placement now ends with ``repair_timing -setup`` and a second legalization.
Both runs below are from the same netlist and floorplan, at the slow corner
with 5% OCV, 260 ps uncertainty, ideal clocks and placement parasitics, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ic_regen`` before
     - ``ic_regen`` after
     - ``ic_top`` before
     - ``ic_top`` after
   * - WNS (ns)
     - -1.355
     - -0.029
     - -0.695
     - 0.000 (worst slack +0.514)
   * - TNS (ns)
     - -70.0
     - -0.04
     - -10.1
     - 0.0
   * - utilization
     - 47.6%
     - 47.6%
     - 29.6% (partitions and macros aside)
     - 30.3%
   * - placement time, 4 threads
     - 85 s
     - 118 s
     -
     - 122 s

The partition's worst path is now ``u_job_rx.context_user`` to
``u_regen_queue.g_user[0].position`` at -0.029 ns, 0.3% of the period, which is
inside the 5% placement target at both levels.

What the after-run also showed
------------------------------

Holding ``test_mode`` by case analysis in the flow left its net unbuffered:
the resizer does not repair a constant net, and the top reported slews of
13 to 15 ns on ``test_mode`` and the reset-bypass muxes, and 3.98 ns on the
clock gates' ``SCE`` pins in the partition. The flow now makes the paths from
``test_mode`` false instead, which keeps the net in repair. A rerun of both
levels with that change gave the same slack and no slew violation at the
partition. At the top, bit 0 of the alignment SRAMs' address still breaks the
macros' 0.6 ns slew limit (1.30 ns), which is left to the next pass.

The placement stages did not depend on the SDC, so a constraint change did not
rerun them. They now do.
