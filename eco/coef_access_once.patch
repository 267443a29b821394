# Release 1.3.1 on the release 1.3 layout: the coefficient store issues each AXI coefficient access once.
# Cluster 11, beside the store's issue logic, takes the new register access_sent and its five gates.

# clock the register from the coefficient clock leaf beside it, which drives 6 sinks, and leave the cluster's
# gate with the other flip-flop
connect spare_11_flop0 CLK clknet_leaf_14__000617_

# pending access: acc_req and not yet sent, inverted as the issue gate takes it
net eco_access_sent_n
connect spare_11_inv0 A spare_11_flop0_q
connect spare_11_inv0 Y eco_access_sent_n
net eco_access_pending_n
connect spare_11_nand0 A u_bridge.acc_req
connect spare_11_nand0 B eco_access_sent_n
connect spare_11_nand0 Y eco_access_pending_n
connect _059445_ B1 eco_access_pending_n

# next access_sent: acc_req once sent, the issue before, and 0 in a core reset, from the reset net beside the
# store that drives one load, since the store's own reset net drives eight
net eco_access_hold
connect spare_11_mux0 S spare_11_flop0_q
connect spare_11_mux0 A0 _020121_
connect spare_11_mux0 A1 u_bridge.acc_req
connect spare_11_mux0 X eco_access_hold
net eco_access_next_n
connect spare_11_aoi0 A1 eco_access_hold
connect spare_11_aoi0 A2 net10785
connect spare_11_aoi0 Y eco_access_next_n
net eco_access_next
connect spare_11_inv1 A eco_access_next_n
connect spare_11_inv1 Y eco_access_next
connect spare_11_flop0 D eco_access_next
