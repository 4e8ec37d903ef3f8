VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
TRACKS X 0 DO 2083 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 952 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 2083 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 952 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 2083 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 952 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 2083 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 952 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 2083 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 952 STEP 420 LAYER Metal5 ;
COMPONENTS 16 ;
    - u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 100000 300000 ) N ;
    - u_tie_high sg13g2_tiehi + PLACED ( 20000 18900 ) N ;
    - u_tie_low sg13g2_tielo + PLACED ( 20000 37800 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 60000 37800 ) N ;
    - u_core_reset_sync.stage_n sg13g2_dfrbpq_1 + PLACED ( 40000 18900 ) N ;
    - u_core_reset_sync.rst_out_n sg13g2_dfrbpq_1 + PLACED ( 60000 18900 ) N ;
    - u_axi_reset_sync.stage_n sg13g2_dfrbpq_1 + PLACED ( 80000 37800 ) N ;
    - u_axi_reset_sync.rst_out_n sg13g2_dfrbpq_1 + PLACED ( 100000 37800 ) N ;
    - u_core_reset_buf sg13g2_buf_1 + PLACED ( 300000 18900 ) N ;
    - u_men sg13g2_dfrbpq_1 + PLACED ( 500000 18900 ) N ;
    - u_event sg13g2_dfrbpq_1 + PLACED ( 600000 18900 ) N ;
    - u_status sg13g2_dfrbpq_1 + PLACED ( 700000 37800 ) N ;
    - u_coef_we sg13g2_dfrbpq_1 + PLACED ( 500000 37800 ) N ;
    - u_coef_core sg13g2_dfrbpq_1 + PLACED ( 600000 56700 ) N ;
    - u_status_out sg13g2_buf_1 + PLACED ( 800000 37800 ) N ;
    - u_kept sg13g2_dfrbpq_1 + PLACED ( 700000 18900 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 50000 0 ) N ;
    - aclken + NET aclken + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 60000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 40000 0 ) N ;
    - aresetn + NET aresetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 80000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 500000 0 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + FIXED ( 800000 0 ) N ;
END PINS
NETS 18 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_core_reset_sync.stage_n CLK ) ( u_core_reset_sync.rst_out_n CLK )
      ( u_men CLK ) ( u_event CLK ) ( u_coef_core CLK ) ( u_kept CLK ) ( u_macro A_CLK ) ;
    - aclk ( u_gate GCLK ) ( u_axi_reset_sync.stage_n CLK ) ( u_axi_reset_sync.rst_out_n CLK ) ( u_status CLK )
      ( u_coef_we CLK ) ;
    - aclken ( PIN aclken ) ( u_gate GATE ) ;
    - tie_low ( u_tie_low L_LO ) ( u_gate SCE ) ;
    - tie_high ( u_tie_high L_HI ) ( u_core_reset_sync.stage_n RESET_B ) ( u_core_reset_sync.rst_out_n RESET_B )
      ( u_axi_reset_sync.stage_n RESET_B ) ( u_axi_reset_sync.rst_out_n RESET_B ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.stage_n D ) ;
    - core_stage_n ( u_core_reset_sync.stage_n Q ) ( u_core_reset_sync.rst_out_n D ) ;
    - core_rst_n ( u_core_reset_sync.rst_out_n Q ) ( u_core_reset_buf A ) ;
    - core_rst_n_tree ( u_core_reset_buf X ) ( u_men RESET_B ) ( u_event RESET_B ) ( u_coef_core RESET_B ) ;
    - aresetn ( PIN aresetn ) ( u_axi_reset_sync.stage_n D ) ;
    - axi_stage_n ( u_axi_reset_sync.stage_n Q ) ( u_axi_reset_sync.rst_out_n D ) ;
    - axi_rst_n ( u_axi_reset_sync.rst_out_n Q ) ( u_status RESET_B ) ( u_coef_we RESET_B ) ( u_kept RESET_B ) ;
    - data_in ( PIN data_in ) ( u_men D ) ( u_event D ) ( u_coef_we D ) ;
    - men ( u_men Q ) ( u_macro A_MEN ) ( u_kept D ) ;
    - event ( u_event Q ) ( u_status D ) ;
    - coef_we ( u_coef_we Q ) ( u_macro A_WEN ) ( u_coef_core D ) ;
    - status ( u_status Q ) ( u_status_out A ) ;
    - irq ( u_status_out X ) ( PIN irq ) ;
END NETS
END DESIGN
