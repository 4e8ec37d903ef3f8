set spare_cluster {sg13g2_sdfrbpq_1 1 sg13g2_inv_1 1 sg13g2_nand2_1 1}
set spare_tie_cell sg13g2_tielo
set spare_reach 350.0
set spare_aclk_reach 350.0
