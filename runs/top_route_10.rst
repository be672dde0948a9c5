top_route_10: the hub's hold cell at in_valid costs the top 28.5 ps
===================================================================

``make gds-mau_top abstract-mau_top`` ran at the pinned 14 threads on the
partitions of partition_route_07, with the top's scripts of commit 946c476.
Only the hub had changed: the routed hold ECO of commit 2a5737e had added 30
hold cells at a 3 ps margin. The top's sign-off run was stopped once the
top's own final timing showed the miss.

The top's final timing on extracted parasitics::

   setup_wns_ps_SS -28.5    hold_wns_ps_SS 31.4
   setup_wns_ps_FF 267.2    hold_wns_ps_FF 17.2

   Startpoint: in_phv_valid (input port clocked by clk)
   Endpoint: u_hub (rising edge-triggered flip-flop clocked by clk)
                           400.00 1082.35 v input external delay
        1    1.34   16.56    2.79 1085.15 v in_phv_valid (in)
        1    3.39   10.60   18.88 1104.03 v input2123/Y (BUFx6f_ASAP7_75t_SL)
                    10.72    0.60 1104.63 v u_hub/in_valid (mau_hub)
                          -107.83 1076.08   library setup time
                                  -28.54   slack (VIOLATED)

The hub's timing view now asks 107.8 ps of setup at ``in_valid``. In the hub
the ECO had put an HB4xp67 (118.6 ps at SS) right behind that port, because
its hold slack there lay between 0 and the 3 ps margin. The hub's own setup
from the port still passed (+75.0 ps against its 450 ps budget), but the
segment's 400 ps input delay counts from the top's reference register, whose
clock comes 468 ps later than the hub's clock pin, so the top had no room
for it.

Fix that followed: the routed ECO repairs hold with no margin, so that only
the three negative scan connections get a cell. That ECO's timing had read
within 0.5 ps of sign-off's on the same database (hold -2 ps against -1.6 ps,
setup +4 ps against +4.4 ps). The partitions and the top were built again
(partition_route_08, top_route_11).
