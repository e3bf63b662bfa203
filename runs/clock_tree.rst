Clock tree of the partition
===========================

The first trees were built on the partition's placement (``flow/cts/cts.tcl``,
eight sinks a leaf for the kit's fanout limit of 8, slow and fast corners
loaded). The figures are placement estimates with propagated clocks at the slow
corner. Runs cts-1 and cts-2 used the netlist of commit 6b93856, cts-3 to cts-5
a trial netlist with 144 clock gates a partition, which was not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latency at slow (ns)
     - Setup before repair (ns)
     - Hold before repair (ns)
     - Hold buffers
     - Setup after repair (ns)
   * - cts-1
     - stock macro clusters, buffers 100 um apart
     - 2.40 to 2.97
     - +0.570
     - -0.882
     - 835
     - +0.536
   * - cts-2
     - clock gates and SRAMs in clusters of 150 um at most
     - not read
     - +0.563
     - -0.978
     - 788
     - +0.531
   * - cts-3
     - clock ports buffered at the pin before the tree
     - 6.5 at the worst register
     - -3.267
     - -3.097
     - stopped
     - stopped
   * - cts-4
     - port buffer after the tree, buffers 100 um apart
     - 0.92 to 2.74
     - -0.867
     - -0.970
     - 778
     - +0.112
   * - cts-5
     - port buffer after the tree, buffers 250 um apart
     - 0.71 to 2.20
     - +0.082
     - -0.842
     - 698
     - +0.178

The stock settings cluster the clock gates and SRAMs, which the tree builder
puts on a tree of their own, over up to 1,569 um (``CTS-0029``), so those
clusters are now held to 150 um. The port's driver saw the whole wire from the
south pin to the tree's root at the centre (0.37 pF, 0.60 ns of slew on
``core_clk``), so each clock port gets a buffer at its pin. Put in before the
tree, that buffer stops the tree builder:

.. code-block:: text

   [WARNING CTS-0105] Net "core_clk" already has clock buffer core_clk_port_buffer7106. Skipping...

so it is inserted after the tree. With buffers 250 um apart on the trunk, in
place of 100 um, the trunk has half the stages and the latency of the register
tree falls by about 0.5 ns. The latency ranges above cover both corners, since
``report_clock_latency`` reads every loaded corner. At the slow corner alone,
the registers of cts-5 see 1.6 to 1.8 ns.

``report_clock_skew`` counts the clock gates' own clock pins among the sinks,
which the tree builder clocks early on purpose to allow for the gated branch,
so its figure (1.2 to 1.4 ns) is not the skew between registers.
