RTL pipelining for the placed target (place-3)
==============================================

The placed paths of place-1 and place-2 were fixed in the RTL, one cause at a
time, and every change kept all ten bench runs bit-exact, the stream latency
(30 cycles after ``chip_start`` at ``SLOTS`` = 20) and the residual latency
(21 cycles after the beat). Slack below is at the slow corner with 5% OCV, 260
ps uncertainty, ideal clocks and placement parasitics, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Cause
     - Fix
     - Slack before (ns)
   * - ``u_dec_rx.read_index`` to the scheduler's header decode
     - skid-buffer read mux ahead of the user table
     - oldest word held in a fixed head register
     - -1.109
   * - ``u_pulse_filter.channel`` to the pre-adder
     - channel select and pre-add in one stage
     - selected taps registered first
     - -0.695
   * - ``u_slot_engine.user_d`` to ``u_code_gen`` state
     - restart mux and code select behind the user decode
     - both moved one stage earlier
     - -1.355
   * - ``u_job_rx.context_user`` to ``u_regen_queue`` pending and position
     - queue space and busy worked out in the accepting cycle
     - both registered before the job is accepted
     - -1.054
   * - ``u_job_rx.head_header`` to ``head_valid`` and ``job_afull``
     - buffer count formed after the pop decision
     - next state formed for both pop outcomes
     - -1.731
   * - finger multiply
     - full 13 x 12 product in one stage
     - two partial products added in the chip sum
     - -1.636
   * - slot user, next chip count, register read mux
     - wide compares and muxes in one stage
     - one-hot user, registered chip count, flat read mux
     - -0.691
   * - ``u_cancel_sched`` judged word to ``stale``
     - stale bit read before it is cleared
     - cleared without the read (clearing a clear bit changes nothing)
     - -0.214

The flow's timing repair at placement (place-2) was added while this work went
on, so both were run on the same floorplan:

.. list-table::
   :header-rows: 1

   * - RTL
     - Flow
     - ``ic_regen`` WNS / TNS (ns)
     - ``ic_top`` worst functional path (ns)
   * - before
     - without ``repair_timing``
     - -1.355 / -70.07
     - -0.695
   * - after
     - without ``repair_timing``
     - -0.022 / -0.022
     - +0.095
   * - before
     - with ``repair_timing``
     - -0.029 / -0.037
     - +0.095
   * - after
     - with ``repair_timing``
     - +0.683 / 0
     - +0.090

The remaining worst paths are the partition's partial-product multiply with
the gain fanning out to eight multipliers (+0.683 ns) and the top's filter sum,
scale and clamp (+0.090 ns), which has about seven cycles of slack to its reader
if it needs another stage. At the top, bit 0 of both alignment SRAMs' address
still breaks the macros' 0.6 ns slew limit (1.30 ns), and the resizer does not
repair it.

The throughput figure needed no RTL change: the combiner takes one word every
two cycles over all 379 intervals of the burst, headers use the gaps and
``job_afull`` stays low. The 2.008 had come from a burst count written for 28
slots in the case generator.
