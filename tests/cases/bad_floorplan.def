VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vergennes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2766960 2766960 ) ;
COMPONENTS 12 ;
    - u_core.g_port\[0\].u_ingress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 363080 2184310 ) N ;
    - u_core.g_port\[0\].u_egress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 363080 1764540 ) N ;
    - u_core.g_port\[1\].u_ingress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1717580 2184310 ) N ;
    - u_core.g_port\[1\].u_egress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1717580 1764540 ) FS ;
    - u_core.g_port\[2\].u_ingress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1717580 362880 ) FS ;
    - u_core.g_port\[2\].u_egress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1717580 782650 ) N ;
    - u_core.g_port\[3\].u_ingress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 363080 362880 ) FS ;
    - u_core.g_port\[3\].u_egress_buffer.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 600000 782650 ) E ;
    - u_core.u_regs.ctrl\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1052000 2190000 ) N ;
    - u_core.u_regs.ctrl\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1300000 1300000 ) N ;
    - u_core_clk_pad sg13g2_IOPadIn + FIXED ( 140000 1300000 ) E ;
    - u_port_clk_pad sg13g2_IOPadIn + FIXED ( 1300000 140000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_core_clk_pad pad ) + USE SIGNAL ;
    - port_clk ( PIN port_clk ) ( u_port_clk_pad pad ) + USE SIGNAL ;
    - ctrl_q ( u_core.u_regs.ctrl\[1\]$_DFF_PP0_ Q ) + ROUTED TopMetal1 ( 1300000 1300000 ) ( 1400000 * ) ;
    - scan_enable ( u_core.u_regs.ctrl\[1\]$_DFF_PP0_ SCE ) ( u_core.u_regs.ctrl\[1\]$_DFF_PP0_ SCD ) ;
END NETS
END DESIGN
