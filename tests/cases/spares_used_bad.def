VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
COMPONENTS 11 ;
    - spare_d000_tielo TIELOx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_d000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - spare_d000_inv_0 INVx2_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
    - spare_d000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 1782 1080 ) N ;
    - spare_d000_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - spare_d000_xor2_0 XOR2x2_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_regs.ctrl_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _7_ INVx2_ASAP7_75t_L + PLACED ( 3300 1350 ) FS ;
    - _8_ INVx2_ASAP7_75t_L + PLACED ( 3600 1350 ) FS ;
    - _9_ INVx2_ASAP7_75t_L + PLACED ( 3900 1350 ) FS ;
END COMPONENTS
NETS 6 ;
    - spare_d000_tie ( spare_d000_tielo L ) ( spare_d000_inv_0 A ) ( spare_d000_nor2_0 B )
      ( spare_d000_sdfh_0 SE ) ( spare_d000_sdfh_0 SI ) ( spare_d000_xor2_0 A ) ( spare_d000_xor2_0 B ) + USE SIGNAL ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_regs.ctrl_q CLK ) ( spare_d000_sdfh_0 CLK ) + USE CLOCK ;
    - n1 ( u_regs.ctrl_q QN ) ( _7_ A ) ( spare_d000_nand2_0 A ) ( spare_d000_nand2_0 B ) + USE SIGNAL ;
    - n2 ( _7_ Y ) ( spare_d000_nor2_0 A ) + USE SIGNAL ;
    - eco_ctrl ( spare_d000_nand2_0 Y ) ( _8_ A ) ( spare_d000_sdfh_0 D ) + USE SIGNAL ;
    - eco_ctrl_q ( spare_d000_sdfh_0 QN ) ( _9_ A ) + USE SIGNAL ;
END NETS
END DESIGN
