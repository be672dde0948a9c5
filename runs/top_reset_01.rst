top_reset_01: one reset register for each partition
====================================================

The core reset reached all five partitions from one register, ``core_rst_n``,
in the top's region. After the clock tree (``top_cts_01``, second column) it
was the top's worst path on the scratch views: the register drove seven repeaters across about
450 um to S3's ``rst_n`` pin and met setup by 43 ps on estimated wires. At
global route in ``top_place_02`` the same net had failed by 135 ps, because its
detours through the corridor cost another 170 ps.

``rtl/mau_top_reset.sv`` now loads a second-stage register for each partition
(``partition_rst_n[0]`` to ``[3]`` for the stages, ``[4]`` for the hub) from
the first stage, as ``core_rst_n`` is loaded. Every one of them holds the same
value as ``core_rst_n`` on every edge, so the partitions see their reset on the
same edge as before, and ``core_rst_n`` still resets the top's own logic. The
copy of the partitions' pin register that masks ``in_credit`` is unchanged
(renamed ``pin_rst_n``).

Synthesis merged the five copies back into one, because they load the same
value: Yosys' merge of equal cells ignores a ``keep`` on the wires. The
top's synthesis now marks every register of the reset pipelines ``keep``
before the merge, which leaves 773 flops instead of 768. ``flow/top_place.tcl``
puts each copy with the inverter behind its QN next to its partition's pin,
and ``flow/top_cts.tcl`` gives the five of them feeds of their own, because
they stand far from the other registers of the top.

The testbench passes unchanged::

   make bench
   PASS  bench        16 of 16 items passed, 38 s
   signoff run signoff/mau_top.toml --only lock,design,bench --out build/signoff/top_bench
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   figures: bench_throughput_mpps=1000 bench_ring_write_cycles=5 bench_stale_return_cycles=4

==========================================  ===================  ===================
figure (SS)                                 one reset register   one per partition
==========================================  ===================  ===================
worst reset path after the clock tree       +43.0 ps (to S3's    not among the 12
(estimated wires)                           pin), the top's      worst paths of clk
                                            worst path           (routed views)
worst reset path at global route            -135.4 ps            +16.3 ps after
                                            (``top_place_02``,   repair (into the S3
                                            no tree, no repair)  copy, routed views)
worst reset path, routed and extracted      not routed           +127.8 ps (into the
                                                                 S3 copy)
worst copy-to-pin path, routed              not routed           +299.7 ps (S0)
top flops                                   768                  773
==========================================  ===================  ===================

The path into each copy is now the long one, and the copy's own path to the pin
is a few microns. The credit mask behind the hub's ``in_credit`` was not
changed: after extraction it meets its budget by 150.7 ps and is not among the
worst paths (hub pin to port through an inverter, an OR4 and the port buffer).

Not run: the equivalence of RTL and netlist (no routed netlist at sign-off
yet), the shift mode, and the short-pulse case outside the bench.
