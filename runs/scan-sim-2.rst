Scan checks 2: the partition's hand-off
=======================================

The partition's chain map and scan shift simulation, repeated on its hand-off
database and netlist (the ECO of engine-eco-2), on two cores (CPUs 0 and 1).

.. code-block:: text

   make copy_engine-scan-chains copy_engine-scan-shift SCAN_CPUS=0-1

   PASS chains traced: 24 of 24 from scan_in to scan_out
   PASS flops on chains: 10419 on chains, 0 off by design, 0 others off
   PASS scan enables: 0 flops with SE not from scan_en
   PASS phase groups: 0 crossings without a lockup latch on the launching phase, 0 lockup latches
   PASS chain ends: 0 chains end on a synchronizer's first stage
   PASS chain length: longest 435 flops (limit 450)
   PASS chain balance: 434 to 435 flops across this level, the longest 0.2% over the shortest (limit 10%)
   SCAN SHIFT PASS
   Compile 6 s, simulation 127 s

The chains are those of engine-route-2: the ECO moved clock pins and added hold
buffers, and no chain changed length. ``runs/copy_engine.chains.txt`` is now
generated from the ECO's database. The whole block's shift simulation waits
for a routed top.
