VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
- _101_ INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
- u_core.state_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
- u_core.next_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 3500 1000 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 500 1000 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 1000 ) N ;
END COMPONENTS
NETS 4 ;
- a ( input1 Y ) ( _101_ A ) ;
- b ( _101_ Y ) ( u_core.state_q$_DFF_P_ D ) ;
- c ( u_core.state_q$_DFF_P_ QN ) ( hold1 A ) ( hold2 A ) ;
- d ( hold1 Y ) ( u_core.next_q$_DFF_P_ SI ) + USE SIGNAL
  + ROUTED M2 ( 3100 1100 ) ( 3900 * ) ;
- e ( hold2 Y ) ( u_core.next_q$_DFF_P_ D ) ;
END NETS
END DESIGN
