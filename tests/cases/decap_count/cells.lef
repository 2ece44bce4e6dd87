VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO DECAPx1_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
END DECAPx1_ASAP7_75t_L

MACRO DECAPx4_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.54 BY 0.27 ;
END DECAPx4_ASAP7_75t_L

MACRO DECAPx2_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.324 BY 0.27 ;
END DECAPx2_ASAP7_75t_R

MACRO DECAPx10_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.188 BY 0.27 ;
END DECAPx10_ASAP7_75t_R

MACRO DECAPx6_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.756 BY 0.27 ;
END DECAPx6_ASAP7_75t_SL

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R

MACRO FILLERxp5_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLERxp5_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO NAND2xp5_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END NAND2xp5_ASAP7_75t_SL

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R

END LIBRARY
