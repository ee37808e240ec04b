VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
  SYMMETRY Y ;
END asap7sc7p5t

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INVx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END NAND2x1_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
END SDFHx1_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END DFFHQNx1_ASAP7_75t_R

# the kit gives the tie output no direction
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
  PIN L
    USE SIGNAL ;
  END L
  PIN VDD
    USE POWER ;
  END VDD
  PIN VSS
    USE GROUND ;
  END VSS
END TIELOx1_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END FILLER_ASAP7_75t_R

MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END DECAPx1_ASAP7_75t_R

END LIBRARY
