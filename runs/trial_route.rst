Trial route of the partition
============================

The partition was taken through global and detailed routing on a trial netlist
with 144 clock gates, which was not committed, to find the routing time, the
congestion and the extraction rules before the committed RTL was routed. The
tree was that of run cts-5 (Clock tree of the partition), on 8 threads.

Global route
------------

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, global
routing took 21 s and left no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          143766         91138           63.39%             0 /  0 /  0
   Metal3          253503        137295           54.16%             0 /  0 /  0
   Metal4          353426         67436           19.08%             0 /  0 /  0
   Metal5          430885         57720           13.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3391041 um

Antenna repair after global routing inserted 114 diodes against 142 nets over
the ratio, and repair on global-route parasitics left the worst setup slack at
-0.022 ns (a ``slot_engine`` path of 22 levels).

Detailed route
--------------

Detailed routing took 25 minutes and converged in four iterations (13,385,
1,816, 24 and 0 violations). One round of antenna repair then added 19 diodes
and routed again in 10 minutes, and ``check_antennas`` was clean.

Extraction rules
----------------

The kit has two kinds of OpenRCX rules: the pattern rules that its OpenROAD
platform uses, and three sets derived from Magic (minimum, nominal and
maximum). The routed trial gave, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Rules
     - Worst setup (ns)
     - Setup TNS (ns)
     - Wire capacitance, nets over 100 um
   * - Magic maximum
     - -7.643
     - -2,448.9
     - 2.94 times the pattern rules' (median)
   * - pattern
     - +0.994
     - 0.0
     - 1.0

The flow now extracts with the pattern rules for the views and its own
records. The wire table for placement and global-route estimates was 1.53
times the pattern rules' capacitance at the slow corner (median over nets of
100 um or more), and is scaled by 0.72 (``CAPACITANCE_FIT`` in the technology
set-up), which leaves it about 11% above nominal extraction, as the slow
corner's spread between the kit's rule sets asks. The first correlation record
(Correlation to extraction) was made with the Magic maximum rules
and is superseded by the figures of the committed run.
