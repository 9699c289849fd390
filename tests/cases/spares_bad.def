VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
COMPONENTS 8 ;
    - spare_d000_tielo TIELOx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_d000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 8262 1080 ) N ;
    - spare_d000_inv_0 INVx3_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
    - spare_d000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 1782 1080 ) N ;
    - spare_d000_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_regs.ctrl_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - _7_ INVx2_ASAP7_75t_L + PLACED ( 3300 1350 ) FS ;
    - _8_ INVx2_ASAP7_75t_L + PLACED ( 3600 1350 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_d000_tie ( spare_d000_tielo L ) ( spare_d000_nand2_0 A ) ( spare_d000_nand2_0 B ) ( spare_d000_inv_0 A )
      ( spare_d000_nor2_0 A ) ( spare_d000_nor2_0 B ) ( spare_d000_sdfh_0 CLK ) ( spare_d000_sdfh_0 SE )
      ( spare_d000_sdfh_0 SI ) + USE SIGNAL ;
    - n1 ( u_regs.ctrl_q QN ) ( _7_ A ) ( spare_d000_sdfh_0 D ) + USE SIGNAL ;
    - n2 ( _7_ Y ) ( _8_ A ) + USE SIGNAL ;
    - n3 ( spare_d000_nor2_0 Y ) ( _8_ B ) + USE SIGNAL ;
END NETS
END DESIGN
