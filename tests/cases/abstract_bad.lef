# Abstract with planted faults, read against floorplan_bad.def: scan_in[0] off its place, scan_out[0]
# missing, VDD on M8, VSS under an M9 obstruction, arm_valid under the M4 obstruction, scan_in[0] cut
# out of the M5 obstruction without the spacing around it, the keep-out closed on M4, opened on M5
# where run r20 had it (centred on the core), open on M8, and no obstruction on M7. M1 to M3 and M6
# are right, with the keep-out open.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO timer_slice
  FOREIGN timer_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 217.026 BY 167.94 ;
  PIN arm_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  216.726 99.996 217.026 100.02 ;
    END
  END arm_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.768 167.64 150.792 167.94 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 10 217.026 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3.36 1.86 4.96 165.789 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 79.31 167.94 ;
     RECT  94.31 0 217.026 167.94 ;
     RECT  79.31 0 94.31 51.279 ;
     RECT  79.31 66.279 94.31 167.94 ;
    LAYER M2 ;
     RECT  0 0 79.31 167.94 ;
     RECT  94.31 0 217.026 167.94 ;
     RECT  79.31 0 94.31 51.279 ;
     RECT  79.31 66.279 94.31 167.94 ;
    LAYER M3 ;
     RECT  0 0 79.31 167.94 ;
     RECT  94.31 0 217.026 167.94 ;
     RECT  79.31 0 94.31 51.279 ;
     RECT  79.31 66.279 94.31 167.94 ;
    LAYER M4 ;
     RECT  0 0 217.026 167.94 ;
    LAYER M5 ;
     RECT  0 0 79.742 167.94 ;
     RECT  94.742 0 150.768 167.94 ;
     RECT  150.768 0 150.792 167.64 ;
     RECT  150.792 0 217.026 167.94 ;
     RECT  79.742 0 94.742 51.926 ;
     RECT  79.742 66.926 94.742 167.94 ;
    LAYER M6 ;
     RECT  0 0 79.31 167.94 ;
     RECT  94.31 0 217.026 167.94 ;
     RECT  79.31 0 94.31 51.279 ;
     RECT  79.31 66.279 94.31 167.94 ;
    LAYER M8 ;
     RECT  0 0 79.31 167.94 ;
     RECT  94.31 0 217.026 167.94 ;
     RECT  79.31 0 94.31 51.279 ;
     RECT  79.31 66.279 94.31 167.94 ;
    LAYER M9 ;
     RECT  0 0 217.026 167.94 ;
  END
END timer_slice
END LIBRARY
