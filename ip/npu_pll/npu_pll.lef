# abstract of npu_pll written from the specification's PLL figures (40 x 30 um, pins on the south edge), not from the PLL's layout
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO npu_pll
  CLASS BLOCK ;
  FOREIGN npu_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 0.996 0.000 1.020 0.240 ;
    END
  END CLK_OUT

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.764 0.000 1.788 0.240 ;
    END
  END LOCK

  PIN RST
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.148 0.000 2.172 0.240 ;
    END
  END RST

  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.532 0.000 2.556 0.240 ;
    END
  END EN

  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.916 0.000 2.940 0.240 ;
    END
  END DIV[0]

  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.300 0.000 3.324 0.240 ;
    END
  END DIV[1]

  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.684 0.000 3.708 0.240 ;
    END
  END DIV[2]

  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.068 0.000 4.092 0.240 ;
    END
  END DIV[3]

  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.452 0.000 4.476 0.240 ;
    END
  END DIV[4]

  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.836 0.000 4.860 0.240 ;
    END
  END DIV[5]

  PIN DIV[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.220 0.000 5.244 0.240 ;
    END
  END DIV[6]

  PIN DIV[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.604 0.000 5.628 0.240 ;
    END
  END DIV[7]

  PIN DIV[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.988 0.000 6.012 0.240 ;
    END
  END DIV[8]

  PIN DIV[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.372 0.000 6.396 0.240 ;
    END
  END DIV[9]

  PIN DIV[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.756 0.000 6.780 0.240 ;
    END
  END DIV[10]

  PIN DIV[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.140 0.000 7.164 0.240 ;
    END
  END DIV[11]

  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 7.908 0.000 7.932 0.240 ;
    END
  END REF_CLK

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 9.712 0.000 10.256 30.000 ;
        RECT 19.696 0.000 20.240 30.000 ;
        RECT 29.680 0.000 30.224 30.000 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.720 0.000 5.264 30.000 ;
        RECT 14.704 0.000 15.248 30.000 ;
        RECT 24.688 0.000 25.232 30.000 ;
        RECT 34.672 0.000 35.216 30.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.264 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.336 40.000 30.000 ;
      RECT 0.000 0.000 0.924 0.336 ;
      RECT 1.092 0.000 1.692 0.336 ;
      RECT 1.860 0.000 2.076 0.336 ;
      RECT 2.244 0.000 2.460 0.336 ;
      RECT 2.628 0.000 2.844 0.336 ;
      RECT 3.012 0.000 3.228 0.336 ;
      RECT 3.396 0.000 3.612 0.336 ;
      RECT 3.780 0.000 3.996 0.336 ;
      RECT 4.164 0.000 4.380 0.336 ;
      RECT 4.548 0.000 4.764 0.336 ;
      RECT 4.932 0.000 5.148 0.336 ;
      RECT 5.316 0.000 5.532 0.336 ;
      RECT 5.700 0.000 5.916 0.336 ;
      RECT 6.084 0.000 6.300 0.336 ;
      RECT 6.468 0.000 6.684 0.336 ;
      RECT 6.852 0.000 7.068 0.336 ;
      RECT 7.236 0.000 7.836 0.336 ;
      RECT 8.004 0.000 40.000 0.336 ;
    LAYER M6 ;
      RECT 0.000 0.264 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 4.688 30.000 ;
      RECT 5.296 0.000 9.680 30.000 ;
      RECT 10.288 0.000 14.672 30.000 ;
      RECT 15.280 0.000 19.664 30.000 ;
      RECT 20.272 0.000 24.656 30.000 ;
      RECT 25.264 0.000 29.648 30.000 ;
      RECT 30.256 0.000 34.640 30.000 ;
      RECT 35.248 0.000 40.000 30.000 ;
  END

END npu_pll

END LIBRARY
