Testbench profile of ic_top
===========================

Cause
-----

The ten runs of ``tb/ic_top_tb.sv`` took 117 s together in
``signoff run signoff/ic_top.toml --only bench`` against a limit of 40 s, and
``test=frames`` took 80.9 s of it (1.19 million core cycles). The bench was
rebuilt in a scratch folder with the flags of that run (``--binary --timing``,
``--x-assign unique``, ``--x-initial unique``, ``OPT_FAST=-O1``) and the kit
models that the command supplies. A profiling variant added ``--prof-cfuncs``
and ``-CFLAGS -g`` and was sampled with ``perf record -e cpu-clock`` on the
first 4,000 lines of ``tests/cases/frames.txt`` followed by ``IDLE 120`` and
``SYNC`` (186,748 core cycles, 13.5 s on the plain build).

Profile
-------

Shares are of all samples. The plain build gives the split by scheduler
region, and the ``--prof-cfuncs`` build gives the split by source line. Note
that ``--prof-cfuncs`` attributes the clock gate model to the last file named
by a ``line`` directive, which is the kit's two-port SRAM core model, so its
lines 202 and 203 are the ``always_latch`` and the ``GCLK`` assignment of
``sg13g2_slgcp_1``.

.. list-table::
   :header-rows: 1

   * - Plain build, region
     - Share
   * - ``ic_regen`` combinational logic (``nba_comb``)
     - 24.8%
   * - ``ic_regen`` clock gate latches (``act_sequent``)
     - 19.6%
   * - trigger evaluation (``eval_triggers_vec__act``)
     - 16.6%
   * - region dispatch of the top (``eval_nba``)
     - 14.0%
   * - ``ic_regen`` registers (``nba_sequent``)
     - 13.5%
   * - top logic, testbench, timing and other
     - 11.5%

.. list-table::
   :header-rows: 1

   * - ``--prof-cfuncs`` build, source
     - Share
   * - ``sg13g2_slgcp_1`` model (latch and gated clock)
     - 43.2%
   * - scheduler (act, nba, triggers)
     - 33.8%
   * - ``job_rx``
     - 4.1%
   * - ``symbol_fetch``
     - 3.5%
   * - ``slot_engine``
     - 3.0%
   * - ``regen_queue``
     - 2.2%
   * - every other RTL unit
     - below 1.1% each
   * - SRAM models, both kinds
     - 0.3%
   * - testbench processes and timing
     - below 1.5%

The SRAM models and the testbench are not worth changing. The cost follows
the number of gated clocks. Each of the 761 gates adds one trigger, one latch
evaluated on every core clock edge and one region of its own.

Trials
------

Every trial passed on the short case and on ``test=frames`` with the same
summary lines as the plain build. The short case was run three times for each
build, four builds at a time, and the median user time is given. The full
``test=frames`` runs were made at the same time on a loaded machine, so only
their ratio is meaningful.

.. list-table::
   :header-rows: 1

   * - Build
     - Short case (s)
     - ``test=frames`` (s)
     - Ratio
   * - as signed off
     - 13.4
     - 103.6
     - 1.00
   * - ``finger_mac`` estimates on register enables (40 of 182 gates a partition)
     - 10.5
     - 70.8
     - 0.68
   * - kit model of ``sg13g2_slgcp_1`` replaced by ``always_latch if (!CLK) statet = GATE | SCE``
     - 6.2
     - 45.5
     - 0.44
   * - ``OPT_FAST=-O3``
     - 12.5
     -
     - 0.93

The cheaper latch model is exactly equivalent, but the command supplies the
kit cell's model, so it is information only. The same holds for the compiler
options. The ``finger_mac`` trial costs 48 hold multiplexers a slot, which is
about 960 bits a partition, and the gate-1 record shows that ABC maps such
holds to about two cells a bit.

Open
----

The clock gate wrapper cannot change the model's cost while it instantiates
the kit cell, because the latch and the gated clock are evaluated in the
cell model. The remaining ways to meet 40 s are fewer gates at the price of
cells, or a shorter ``test=frames``. A bench with no gates at all still
takes about 37 s.
