VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
END coresite

MACRO INV
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INV

MACRO MUX
  CLASS CORE ;
  SIZE 2.0 BY 1.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN S
    DIRECTION INPUT ;
  END S
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END MUX

MACRO SDF
  CLASS CORE ;
  SIZE 4.0 BY 1.0 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDF

MACRO LOGIC
  CLASS CORE ;
  SIZE 53.0 BY 2.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END LOGIC

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 1.0 BY 1.0 ;
END TAP
END LIBRARY
