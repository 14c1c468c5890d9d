# Standard cells of the spare-reach case, sized as in the kit
VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NAND2x1_ASAP7_75t_L
MACRO NOR2x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END NOR2x1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END AND2x2_ASAP7_75t_L
MACRO OR2x2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END OR2x2_ASAP7_75t_L
MACRO AOI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END AOI22x1_ASAP7_75t_L
MACRO OAI22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
END OAI22x1_ASAP7_75t_L
MACRO AO22x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
END AO22x1_ASAP7_75t_L
MACRO AO32x1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END AO32x1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO TIEHIx1_ASAP7_75t_L
  CLASS CORE TIEHIGH ;
  SIZE 0.162 BY 0.27 ;
END TIEHIx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO DECAPx1_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
END DECAPx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 8.1 BY 4.32 ;
END fakeram7_64x256
END LIBRARY
