# Change list of release 1.5 on release 1.4's final database
#
# Written by hand from release 1.4's routed netlist (build/spares/layout/6_final.v)
# and the synthesis of the triply patched RTL (doc/plan.rst, "Release 1.5").
# Nets named here are release 1.4's: a QN net carries the complement of its
# register. Each spare comes from release 1.4's spare report.

# Spares: cell, the new net on its output, and its inputs with their nets.
# A tie net of a cluster (spare_cNN_lo, spare_cNN_hi) holds an unused input.
set status_spares {
    {spare_c05_nor2_1 eco_status_low_three {A u_config._0296_ B u_config._0297_}
        "address bits 1:0 = 3 (from address_pin[1:0] QN)"}
    {spare_c05_nand2_1 eco_status_low_miss {A eco_status_low_three B u_config._0579_}
        "address bits 3:0 != 3 (with address bits 3:2 = 0)"}
    {spare_c05_nand2_2 eco_status_write_miss {A u_config._0584_ B u_config._1059_}
        "no register write with address bits 9:4 = 0"}
    {spare_c05_nor2_2 eco_status_write_status {A eco_status_low_miss B eco_status_write_miss}
        "register write to STATUS (0x003)"}
    {spare_c05_inv_1 eco_status_data_one {A u_config._0266_}
        "write data bit 1 (from write_data_pin[1] QN)"}
    {spare_c05_nand2_3 eco_status_keep {A eco_status_write_status B eco_status_data_one}
        "core_was_reset keeps its value: no write of 1 to STATUS bit 1"}
    {spare_c05_ao22_1 eco_status_read_one {A1 u_config._1050_ A2 u_config._1059_ B1 u_config._1073_ B2 spare_c05_hi}
        "local read data bit 1 with ID's new bit 1 (address 0x000)"}
    {spare_c15_nand2_1 eco_status_busy_pin {A u_ingress._00267_ B u_ingress._00275_}
        "ingress pin or spare register holds a beat"}
    {spare_c15_nand2_2 eco_status_busy_head {A _02042_ B u_ingress._00278_}
        "ingress head or stage register holds a beat"}
    {spare_c15_nor2_1 eco_status_ingress_idle {A eco_status_busy_pin B eco_status_busy_head}
        "no beat in the ingress registers"}
    {spare_c16_nand2_1 eco_status_busy_symbol {A _02061_ B _02039_}
        "DMRS symbol starting (dmrs_first) or open in the scheduler (symbol_busy)"}
    {spare_c28_buf_1 eco_status_est_valid {A net9385}
        "est_valid, taken next to the egress"}
    {spare_c16_nor2_1 eco_status_core_idle {A eco_status_busy_symbol B eco_status_est_valid}
        "no open symbol and no estimate held"}
    {spare_c06_nand2_1 eco_status_busy {A eco_status_ingress_idle B eco_status_core_idle}
        "STATUS.busy"}
    {spare_c06_nor2_1 eco_status_select {A u_config._0760_ B net4878}
        "STATUS selected and the core out of reset"}
    {spare_c06_ao22_1 eco_status_data_four {A1 u_config._1576_ A2 spare_c06_hi B1 eco_status_busy B2 eco_status_select}
        "status_data[4] next state with busy's STATUS term"}
}

# Pins of release 1.4's cells that move to another net: cell, pin, the net
# that it is on in release 1.4, and its new net.
set status_moves {
    {u_config._2559_ A3 u_config._1025_ eco_status_keep
        "core_was_reset: the clear term becomes the clearing write"}
    {u_config._2330_ A1 u_config._1050_ spare_c05_lo
        "local read data bit 0: ID's bit 0 term (address 0x000) taken out"}
    {u_config._2339_ B2 u_config._1073_ eco_status_read_one
        "port_read_data[1]: local read data with ID's bit 1"}
    {{u_config.status_data[4]$_DFFE_PP_} D u_config._1576_ eco_status_data_four
        "status_data[4]: busy in the STATUS term"}
}
