# ----------------------------------------------------------------------------
# vt_sensor.lef
# Abstract of the voltage and temperature sensor
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vt_sensor
  CLASS BLOCK ;
  FOREIGN vt_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 10.000 ;

  # M3 pin centres lie on x = 0.009 + 0.036 k, the block's M3 tracks when
  # the macro is placed R0 with its x origin a multiple of 0.108 um.
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M3 ;
        RECT 0.972 0.000 1.206 0.180 ;
    END
  END VDD

  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.376 0.000 2.394 0.180 ;
    END
  END en

  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.736 0.000 2.754 0.180 ;
    END
  END cfg[7]

  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.096 0.000 3.114 0.180 ;
    END
  END cfg[6]

  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.456 0.000 3.474 0.180 ;
    END
  END cfg[5]

  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.816 0.000 3.834 0.180 ;
    END
  END cfg[4]

  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.176 0.000 4.194 0.180 ;
    END
  END cfg[3]

  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.536 0.000 4.554 0.180 ;
    END
  END cfg[2]

  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.896 0.000 4.914 0.180 ;
    END
  END cfg[1]

  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.256 0.000 5.274 0.180 ;
    END
  END cfg[0]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 5.976 0.000 5.994 0.180 ;
    END
  END clk

  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.696 0.000 6.714 0.180 ;
    END
  END valid

  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.056 0.000 7.074 0.180 ;
    END
  END code[0]

  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.416 0.000 7.434 0.180 ;
    END
  END code[1]

  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.776 0.000 7.794 0.180 ;
    END
  END code[2]

  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.136 0.000 8.154 0.180 ;
    END
  END code[3]

  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.496 0.000 8.514 0.180 ;
    END
  END code[4]

  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.856 0.000 8.874 0.180 ;
    END
  END code[5]

  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.216 0.000 9.234 0.180 ;
    END
  END code[6]

  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.576 0.000 9.594 0.180 ;
    END
  END code[7]

  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.936 0.000 9.954 0.180 ;
    END
  END code[8]

  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.296 0.000 10.314 0.180 ;
    END
  END code[9]

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M3 ;
        RECT 10.764 0.000 10.998 0.180 ;
    END
  END VSS

  # M3 is left open only around each pin, so every pin is reached from the
  # south on its own track and nothing routes over the sensor below M6.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 10.000 ;
    LAYER M3 ;
      RECT 0.000 0.234 12.000 10.000 ;
      RECT 0.000 0.000 0.918 0.234 ;
      RECT 1.260 0.000 2.322 0.234 ;
      RECT 2.448 0.000 2.682 0.234 ;
      RECT 2.808 0.000 3.042 0.234 ;
      RECT 3.168 0.000 3.402 0.234 ;
      RECT 3.528 0.000 3.762 0.234 ;
      RECT 3.888 0.000 4.122 0.234 ;
      RECT 4.248 0.000 4.482 0.234 ;
      RECT 4.608 0.000 4.842 0.234 ;
      RECT 4.968 0.000 5.202 0.234 ;
      RECT 5.328 0.000 5.922 0.234 ;
      RECT 6.048 0.000 6.642 0.234 ;
      RECT 6.768 0.000 7.002 0.234 ;
      RECT 7.128 0.000 7.362 0.234 ;
      RECT 7.488 0.000 7.722 0.234 ;
      RECT 7.848 0.000 8.082 0.234 ;
      RECT 8.208 0.000 8.442 0.234 ;
      RECT 8.568 0.000 8.802 0.234 ;
      RECT 8.928 0.000 9.162 0.234 ;
      RECT 9.288 0.000 9.522 0.234 ;
      RECT 9.648 0.000 9.882 0.234 ;
      RECT 10.008 0.000 10.242 0.234 ;
      RECT 10.368 0.000 10.710 0.234 ;
      RECT 11.052 0.000 12.000 0.234 ;
  END
END vt_sensor

END LIBRARY
