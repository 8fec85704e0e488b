VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_R
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  SIZE 1.404 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
END LIBRARY
