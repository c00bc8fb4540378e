VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vergennes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 30 ;
    - spare_r0c0_nand2_0 sg13g2_nand2_1 + PLACED ( 250000 250000 ) N ;
    - spare_r0c0_nor2_0 sg13g2_nor2_1 + PLACED ( 255000 250000 ) N ;
    - spare_r0c0_nor2_1 sg13g2_nor2_1 + PLACED ( 260000 250000 ) N ;
    - spare_r0c0_inv_0 sg13g2_inv_1 + PLACED ( 265000 250000 ) N ;
    - spare_r0c0_mux2_0 sg13g2_mux2_1 + PLACED ( 270000 250000 ) N ;
    - spare_r0c0_mux2_1 sg13g2_mux2_1 + PLACED ( 275000 250000 ) N ;
    - spare_r0c0_mux2_2 sg13g2_mux2_1 + PLACED ( 280000 250000 ) N ;
    - spare_r0c0_buf_0 sg13g2_buf_1 + PLACED ( 285000 250000 ) N ;
    - spare_r0c0_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 290000 250000 ) N ;
    - spare_r0c0_tie_0 sg13g2_tielo + PLACED ( 295000 250000 ) N ;
    - spare_r0c0_tie_1 sg13g2_tielo + PLACED ( 300000 250000 ) N ;
    - spare_r0c0_tie_2 sg13g2_tielo + PLACED ( 305000 250000 ) N ;
    - spare_r1c1_nand2_0 sg13g2_nand2_1 + PLACED ( 700000 700000 ) N ;
    - spare_r1c1_nor2_0 sg13g2_nor2_1 + PLACED ( 705000 700000 ) N ;
    - spare_r1c1_nor2_1 sg13g2_nor2_1 + PLACED ( 710000 700000 ) N ;
    - spare_r1c1_inv_0 sg13g2_inv_1 + PLACED ( 715000 700000 ) N ;
    - spare_r1c1_mux2_0 sg13g2_mux2_1 + PLACED ( 720000 700000 ) N ;
    - spare_r1c1_mux2_1 sg13g2_mux2_1 + PLACED ( 725000 700000 ) N ;
    - spare_r1c1_mux2_2 sg13g2_mux2_1 + PLACED ( 730000 700000 ) N ;
    - spare_r1c1_buf_0 sg13g2_buf_1 + PLACED ( 735000 700000 ) N ;
    - spare_r1c1_dfrbpq_0 sg13g2_dfrbpq_1 + PLACED ( 740000 700000 ) N ;
    - spare_r1c1_tie_0 sg13g2_tielo + PLACED ( 745000 700000 ) N ;
    - spare_r1c1_tie_1 sg13g2_tielo + PLACED ( 750000 700000 ) N ;
    - spare_r1c1_tie_2 sg13g2_tielo + PLACED ( 755000 700000 ) N ;
    - u_core.u_regs.thresholds_q_0_ sg13g2_dfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - u_core.g_port_0_.u_writer.slot_q_1_ sg13g2_sdfrbpq_1 + PLACED ( 400000 300000 ) FS ;
    - u_core.g_port_1_.u_tx.retry_q sg13g2_dfrbp_1 + PLACED ( 900000 900000 ) N ;
    - u_core.lockup_3 sg13g2_dlhq_1 + PLACED ( 700000 600000 ) N ;
    - u_core.sram_clock_lead_0 sg13g2_dlygate4sd3_1 + PLACED ( 20000 980000 ) N ;
    - u_core.u_regs_gate sg13g2_slgcp_1 + PLACED ( 980000 20000 ) N ;
END COMPONENTS
END DESIGN
