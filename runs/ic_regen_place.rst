Partition placement: SRAM read registers beside the pins
=========================================================

The first full-size placement of ``ic_regen`` (31,709 cells from synthesis,
8,402 flops, four SRAMs) left the registers that capture the SRAMs' read data
wherever their fanout pulled them. The resizer then drove the read data through
chains of wire buffers, and one soft bank output broke its capacitance limit:

.. code-block:: text

   u_soft1.u_macro/A_DOUT[61] (RM_IHPSG13_1P_512x64_c2_bm_bist)  6.833
   wire5532/X (sg13g2_buf_8)                                     7.001
   wire5531/X (sg13g2_buf_8)                                     7.156
   wire5530/X (sg13g2_buf_8)                                     7.311
   u_soft0.u_macro/A_DOUT[4]   0.06    0.07   -0.00 (VIOLATED)

A fence around each bank's pin edge did not help. Inclusive regions are ignored
by the global placer, and four exclusive fences of about 12,000 um2 made it
diverge (GPL-0305). The floorplan step now places each capture register itself,
in the first rows outside the 40 um pin-side halo, in front of its data pin, and
fixes it. The registers of a bank fit in two rows and those of the queue in one.

Both runs below come from the same netlist and floorplan, at the slow corner
with ideal clocks and placement parasitics, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers placed freely
     - Registers beside the pins
   * - worst read slack, soft banks (ns)
     - 0.566
     - 1.305
   * - worst read slack, queue (ns)
     - 2.446
     - 2.526
   * - slew, capacitance and fanout violations
     - 1
     - 0
   * - register-to-register TNS in ``u_job_rx``, ``u_regen_queue``, ``u_slot_engine`` (ns)
     - -324
     - -275
   * - WNS (ns)
     - -3.054
     - -3.090
   * - TNS (ns)
     - -327
     - -791
   * - utilization by the specification's definition
     - 47.9%
     - 47.8%

The worst path in both runs runs from ``u_job_rx.context_user`` to
``u_regen_queue.g_user[*].pending`` through 27 levels of logic, so it needs a
pipeline stage, not a floorplan change. The larger TNS of the second run comes
from recovery checks from ``test_mode`` through the reset bypass to about 1,700
``RESET_B`` pins (-472 ns in total). The resizer builds that reset tree from
``sg13g2_buf_2`` fanout buffers, and its depth changes from run to run (9.3 ns
here). It is left to the clock-tree stage, together with the SRAM input hold.
Global routing of the second run, with adjustments of 0.65, 0.5, 0.15 and 0.15
on Metal2 to Metal5, had no overflow (Metal2 61%, Metal3 49%, Metal4 16%,
Metal5 11%). Its parasitics gave a WNS of -3.838 ns and a TNS of -1,199 ns.
