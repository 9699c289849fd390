# ==============================================================================
# hold_classes_bad.def: a hold buffer that drives nothing
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carillon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 24 ;
    - u_correlator.a_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_correlator.b_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - g_chain\[1\].u_farrow.c_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - g_chain\[1\].u_farrow.d_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - u_precoder.e_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_capture.f_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u_capture.u_sram.u_macro fakeram7_256x32 + FIXED ( 10000 10000 ) N ;
    - u_regs.g_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - u_regs.u_cg_status.u_icg ICGx1_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
    - g_chain\[0\].u_farrow.dout_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
    - u_precoder.h_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - u_precoder.i_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
    - _000001_ NAND2x1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - u_correlator.j_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 2000 ) N ;
    - u_correlator.k_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1500 3000 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 3500 3000 ) N ;
    - hold3 BUFx4_ASAP7_75t_L + PLACED ( 3700 3000 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 6000 3000 ) N ;
    - hold6 BUFx2_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 9000 3000 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 1500 4000 ) N ;
    - hold9 BUFx2_ASAP7_75t_L + PLACED ( 4500 4000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( u_correlator.a_q$_DFF_P_ CLK ) ( u_correlator.b_q$_DFF_P_ CLK )
      ( g_chain\[1\].u_farrow.c_q\[0\]$_DFF_P_ CLK ) ( g_chain\[1\].u_farrow.d_q\[0\]$_DFF_P_ CLK )
      ( u_precoder.e_q$_DFF_P_ CLK ) ( u_capture.f_q$_DFF_P_ CLK ) ( u_capture.u_sram.u_macro clk )
      ( u_regs.g_q$_DFF_P_ CLK ) ( u_regs.u_cg_status.u_icg CLK ) ( g_chain\[0\].u_farrow.dout_q\[0\]$_DFF_P_ CLK )
      ( u_precoder.h_q$_DFF_P_ CLK ) ( u_precoder.i_q$_DFF_P_ CLK ) ( u_correlator.j_q$_DFF_P_ CLK )
      ( u_correlator.k_q$_DFF_P_ CLK ) + USE CLOCK ;
    - n1 ( u_correlator.a_q$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL ;
    - n2 ( hold1 Y ) ( u_correlator.b_q$_DFF_P_ SI ) + USE SIGNAL ;
    - n3 ( g_chain\[1\].u_farrow.c_q\[0\]$_DFF_P_ QN ) ( hold2 A ) + USE SIGNAL ;
    - n4 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - n5 ( hold3 Y ) ( g_chain\[1\].u_farrow.d_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold4 A ) + USE SIGNAL ;
    - n7 ( hold4 Y ) + USE SIGNAL ;
    - n8 ( u_capture.f_q$_DFF_P_ QN ) ( hold5 A ) + USE SIGNAL ;
    - n9 ( hold5 Y ) ( u_capture.u_sram.u_macro addr_in[0] ) + USE SIGNAL ;
    - n10 ( u_regs.g_q$_DFF_P_ QN ) ( hold6 A ) + USE SIGNAL ;
    - n11 ( hold6 Y ) ( u_regs.u_cg_status.u_icg ENA ) + USE SIGNAL ;
    - n12 ( g_chain\[0\].u_farrow.dout_q\[0\]$_DFF_P_ QN ) ( hold7 A ) + USE SIGNAL ;
    - dac_data[0] ( hold7 Y ) ( PIN dac_data[0] ) + USE SIGNAL ;
    - n14 ( u_precoder.h_q$_DFF_P_ QN ) ( hold8 A ) + USE SIGNAL ;
    - n15 ( hold8 Y ) ( _000001_ A ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( _000001_ B ) + USE SIGNAL ;
    - n16 ( _000001_ Y ) ( u_precoder.i_q$_DFF_P_ D ) + USE SIGNAL ;
    - n17 ( u_correlator.j_q$_DFF_P_ QN ) ( hold9 A ) + USE SIGNAL ;
    - n18 ( hold9 Y ) ( u_correlator.k_q$_DFF_P_ SI ) ( u_correlator.a_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
