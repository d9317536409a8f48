VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pme_slice
  FOREIGN pme_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 177.552 BY 119.07 ;
  PIN cap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 0 79.704 0.084 ;
    END
  END cap_data[0]
  PIN cap_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.084 ;
    END
  END cap_data[10]
  PIN cap_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.592 0 86.616 0.084 ;
    END
  END cap_data[11]
  PIN cap_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.496 0 86.52 0.084 ;
    END
  END cap_data[12]
  PIN cap_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.4 0 86.424 0.084 ;
    END
  END cap_data[13]
  PIN cap_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.304 0 86.328 0.084 ;
    END
  END cap_data[14]
  PIN cap_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 0 71.832 0.084 ;
    END
  END cap_data[15]
  PIN cap_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.208 0 86.232 0.084 ;
    END
  END cap_data[16]
  PIN cap_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.112 0 86.136 0.084 ;
    END
  END cap_data[17]
  PIN cap_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.016 0 86.04 0.084 ;
    END
  END cap_data[18]
  PIN cap_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.084 ;
    END
  END cap_data[19]
  PIN cap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.824 0 85.848 0.084 ;
    END
  END cap_data[1]
  PIN cap_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.728 0 85.752 0.084 ;
    END
  END cap_data[20]
  PIN cap_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.632 0 85.656 0.084 ;
    END
  END cap_data[21]
  PIN cap_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.536 0 85.56 0.084 ;
    END
  END cap_data[22]
  PIN cap_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.44 0 85.464 0.084 ;
    END
  END cap_data[23]
  PIN cap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.024 0 69.048 0.084 ;
    END
  END cap_data[24]
  PIN cap_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END cap_data[25]
  PIN cap_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.464 0 70.488 0.084 ;
    END
  END cap_data[26]
  PIN cap_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.736 0 68.76 0.084 ;
    END
  END cap_data[27]
  PIN cap_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.56 0 70.584 0.084 ;
    END
  END cap_data[28]
  PIN cap_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.448 0 68.472 0.084 ;
    END
  END cap_data[29]
  PIN cap_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.084 ;
    END
  END cap_data[2]
  PIN cap_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.192 0 72.216 0.084 ;
    END
  END cap_data[30]
  PIN cap_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.712 0 71.736 0.084 ;
    END
  END cap_data[31]
  PIN cap_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.248 0 85.272 0.084 ;
    END
  END cap_data[3]
  PIN cap_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.084 ;
    END
  END cap_data[4]
  PIN cap_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.056 0 85.08 0.084 ;
    END
  END cap_data[5]
  PIN cap_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.904 0 71.928 0.084 ;
    END
  END cap_data[6]
  PIN cap_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.96 0 84.984 0.084 ;
    END
  END cap_data[7]
  PIN cap_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.864 0 84.888 0.084 ;
    END
  END cap_data[8]
  PIN cap_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.368 0 70.392 0.084 ;
    END
  END cap_data[9]
  PIN cap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.768 0 84.792 0.084 ;
    END
  END cap_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.752 0 88.776 0.5 ;
    END
  END clk
  PIN job_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.672 0 84.696 0.084 ;
    END
  END job_data[0]
  PIN job_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.576 0 84.6 0.084 ;
    END
  END job_data[10]
  PIN job_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.084 ;
    END
  END job_data[11]
  PIN job_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.384 0 84.408 0.084 ;
    END
  END job_data[12]
  PIN job_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.288 0 84.312 0.084 ;
    END
  END job_data[13]
  PIN job_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.192 0 84.216 0.084 ;
    END
  END job_data[14]
  PIN job_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.096 0 84.12 0.084 ;
    END
  END job_data[15]
  PIN job_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84 0 84.024 0.084 ;
    END
  END job_data[16]
  PIN job_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.904 0 83.928 0.084 ;
    END
  END job_data[17]
  PIN job_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.808 0 83.832 0.084 ;
    END
  END job_data[18]
  PIN job_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.712 0 83.736 0.084 ;
    END
  END job_data[19]
  PIN job_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 0 83.64 0.084 ;
    END
  END job_data[1]
  PIN job_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.084 ;
    END
  END job_data[20]
  PIN job_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.424 0 83.448 0.084 ;
    END
  END job_data[21]
  PIN job_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.328 0 83.352 0.084 ;
    END
  END job_data[22]
  PIN job_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.232 0 83.256 0.084 ;
    END
  END job_data[23]
  PIN job_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.136 0 83.16 0.084 ;
    END
  END job_data[24]
  PIN job_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.04 0 83.064 0.084 ;
    END
  END job_data[25]
  PIN job_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.944 0 82.968 0.084 ;
    END
  END job_data[26]
  PIN job_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.848 0 82.872 0.084 ;
    END
  END job_data[27]
  PIN job_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 0 82.776 0.084 ;
    END
  END job_data[28]
  PIN job_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.656 0 82.68 0.084 ;
    END
  END job_data[29]
  PIN job_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.56 0 82.584 0.084 ;
    END
  END job_data[2]
  PIN job_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.464 0 82.488 0.084 ;
    END
  END job_data[30]
  PIN job_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.368 0 82.392 0.084 ;
    END
  END job_data[31]
  PIN job_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.272 0 82.296 0.084 ;
    END
  END job_data[32]
  PIN job_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.176 0 82.2 0.084 ;
    END
  END job_data[33]
  PIN job_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.08 0 82.104 0.084 ;
    END
  END job_data[34]
  PIN job_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.984 0 82.008 0.084 ;
    END
  END job_data[35]
  PIN job_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 0 81.912 0.084 ;
    END
  END job_data[36]
  PIN job_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.792 0 81.816 0.084 ;
    END
  END job_data[37]
  PIN job_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.084 ;
    END
  END job_data[38]
  PIN job_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.6 0 81.624 0.084 ;
    END
  END job_data[39]
  PIN job_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.504 0 81.528 0.084 ;
    END
  END job_data[3]
  PIN job_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.408 0 81.432 0.084 ;
    END
  END job_data[40]
  PIN job_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.312 0 81.336 0.084 ;
    END
  END job_data[41]
  PIN job_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 0 81.24 0.084 ;
    END
  END job_data[42]
  PIN job_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.084 ;
    END
  END job_data[43]
  PIN job_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END job_data[44]
  PIN job_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.928 0 80.952 0.084 ;
    END
  END job_data[45]
  PIN job_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.832 0 80.856 0.084 ;
    END
  END job_data[46]
  PIN job_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.736 0 80.76 0.084 ;
    END
  END job_data[47]
  PIN job_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.64 0 80.664 0.084 ;
    END
  END job_data[4]
  PIN job_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.544 0 80.568 0.084 ;
    END
  END job_data[5]
  PIN job_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.448 0 80.472 0.084 ;
    END
  END job_data[6]
  PIN job_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.352 0 80.376 0.084 ;
    END
  END job_data[7]
  PIN job_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.256 0 80.28 0.084 ;
    END
  END job_data[8]
  PIN job_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END job_data[9]
  PIN job_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END job_ready
  PIN job_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 0 79.992 0.084 ;
    END
  END job_valid
  PIN lag_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 0 134.808 0.084 ;
    END
  END lag_data[0]
  PIN lag_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 0 147 0.084 ;
    END
  END lag_data[10]
  PIN lag_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.608 0 148.632 0.084 ;
    END
  END lag_data[11]
  PIN lag_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.084 ;
    END
  END lag_data[12]
  PIN lag_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.084 ;
    END
  END lag_data[13]
  PIN lag_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.736 0 152.76 0.084 ;
    END
  END lag_data[14]
  PIN lag_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.792 0 153.816 0.084 ;
    END
  END lag_data[15]
  PIN lag_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.752 0 154.776 0.084 ;
    END
  END lag_data[16]
  PIN lag_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.768 0 168.792 0.084 ;
    END
  END lag_data[17]
  PIN lag_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168 0 168.024 0.084 ;
    END
  END lag_data[18]
  PIN lag_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.496 0 170.52 0.084 ;
    END
  END lag_data[19]
  PIN lag_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 0 137.112 0.084 ;
    END
  END lag_data[1]
  PIN lag_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 0 171.768 0.084 ;
    END
  END lag_data[20]
  PIN lag_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.32 0 172.344 0.084 ;
    END
  END lag_data[21]
  PIN lag_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.208 0 170.232 0.084 ;
    END
  END lag_data[22]
  PIN lag_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.912 0 174.936 0.084 ;
    END
  END lag_data[23]
  PIN lag_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.296 0 175.32 0.084 ;
    END
  END lag_data[24]
  PIN lag_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.2 0 175.224 0.084 ;
    END
  END lag_data[25]
  PIN lag_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.392 0 175.416 0.084 ;
    END
  END lag_data[26]
  PIN lag_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.104 0 175.128 0.084 ;
    END
  END lag_data[27]
  PIN lag_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.488 0 175.512 0.084 ;
    END
  END lag_data[28]
  PIN lag_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.008 0 175.032 0.084 ;
    END
  END lag_data[29]
  PIN lag_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.952 0 137.976 0.084 ;
    END
  END lag_data[2]
  PIN lag_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.512 0 172.536 0.084 ;
    END
  END lag_data[30]
  PIN lag_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.224 0 172.248 0.084 ;
    END
  END lag_data[31]
  PIN lag_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.456 0 171.48 0.084 ;
    END
  END lag_data[32]
  PIN lag_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.92 0 169.944 0.084 ;
    END
  END lag_data[33]
  PIN lag_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.808 0 167.832 0.084 ;
    END
  END lag_data[34]
  PIN lag_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.616 0 167.64 0.084 ;
    END
  END lag_data[35]
  PIN lag_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.712 0 167.736 0.084 ;
    END
  END lag_data[36]
  PIN lag_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.904 0 167.928 0.084 ;
    END
  END lag_data[37]
  PIN lag_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.336 0 162.36 0.084 ;
    END
  END lag_data[38]
  PIN lag_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.416 0 160.44 0.084 ;
    END
  END lag_data[39]
  PIN lag_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 0 137.88 0.084 ;
    END
  END lag_data[3]
  PIN lag_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.224 0 160.248 0.084 ;
    END
  END lag_data[40]
  PIN lag_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.264 0 159.288 0.084 ;
    END
  END lag_data[41]
  PIN lag_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.824 0 157.848 0.084 ;
    END
  END lag_data[42]
  PIN lag_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.496 0 158.52 0.084 ;
    END
  END lag_data[43]
  PIN lag_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.464 0 130.488 0.084 ;
    END
  END lag_data[44]
  PIN lag_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.084 ;
    END
  END lag_data[45]
  PIN lag_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.656 0 130.68 0.084 ;
    END
  END lag_data[46]
  PIN lag_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.288 0 132.312 0.084 ;
    END
  END lag_data[47]
  PIN lag_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.584 0 139.608 0.084 ;
    END
  END lag_data[48]
  PIN lag_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 0 139.032 0.084 ;
    END
  END lag_data[49]
  PIN lag_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 0 139.32 0.084 ;
    END
  END lag_data[4]
  PIN lag_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 0 144.024 0.084 ;
    END
  END lag_data[50]
  PIN lag_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 0 141.336 0.084 ;
    END
  END lag_data[51]
  PIN lag_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 0 137.496 0.084 ;
    END
  END lag_data[52]
  PIN lag_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 0 143.16 0.084 ;
    END
  END lag_data[53]
  PIN lag_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.376 0 137.4 0.084 ;
    END
  END lag_data[54]
  PIN lag_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 0 142.488 0.084 ;
    END
  END lag_data[55]
  PIN lag_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 0 143.064 0.084 ;
    END
  END lag_data[56]
  PIN lag_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.448 0 140.472 0.084 ;
    END
  END lag_data[57]
  PIN lag_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.304 0 146.328 0.084 ;
    END
  END lag_data[58]
  PIN lag_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 0 145.464 0.084 ;
    END
  END lag_data[59]
  PIN lag_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 0 140.76 0.084 ;
    END
  END lag_data[5]
  PIN lag_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 0 144.6 0.084 ;
    END
  END lag_data[60]
  PIN lag_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.084 ;
    END
  END lag_data[61]
  PIN lag_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END lag_data[62]
  PIN lag_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.552 0 135.576 0.084 ;
    END
  END lag_data[63]
  PIN lag_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 0 142.104 0.084 ;
    END
  END lag_data[6]
  PIN lag_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.232 0 143.256 0.084 ;
    END
  END lag_data[7]
  PIN lag_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.672 0 144.696 0.084 ;
    END
  END lag_data[8]
  PIN lag_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 0 145.944 0.084 ;
    END
  END lag_data[9]
  PIN lag_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 0 130.584 0.084 ;
    END
  END lag_ready
  PIN lag_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 0 122.52 0.084 ;
    END
  END lag_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.872 0 79.896 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 0 21.24 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 0 2.136 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.104 0 91.128 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.816 0 90.84 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.008 0 91.032 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.912 0 90.936 0.084 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.776 0 79.8 0.084 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  175.32 1.057 175.44 117.999 ;
        RECT  169.92 1.057 170.04 117.999 ;
        RECT  164.52 1.057 164.64 117.999 ;
        RECT  159.12 1.057 159.24 117.999 ;
        RECT  153.72 1.057 153.84 117.999 ;
        RECT  148.32 1.057 148.44 117.999 ;
        RECT  142.92 1.057 143.04 117.999 ;
        RECT  137.52 1.057 137.64 117.999 ;
        RECT  132.12 1.057 132.24 117.999 ;
        RECT  126.72 1.057 126.84 117.999 ;
        RECT  121.32 1.057 121.44 117.999 ;
        RECT  115.92 1.057 116.04 117.999 ;
        RECT  110.52 1.057 110.64 117.999 ;
        RECT  105.12 1.057 105.24 117.999 ;
        RECT  99.72 1.057 99.84 117.999 ;
        RECT  94.32 1.057 94.44 117.999 ;
        RECT  88.92 1.057 89.04 117.999 ;
        RECT  83.52 1.057 83.64 117.999 ;
        RECT  78.12 1.057 78.24 117.999 ;
        RECT  72.72 1.057 72.84 117.999 ;
        RECT  67.32 1.057 67.44 117.999 ;
        RECT  61.92 1.057 62.04 117.999 ;
        RECT  56.52 1.057 56.64 117.999 ;
        RECT  51.12 1.057 51.24 117.999 ;
        RECT  45.72 1.057 45.84 117.999 ;
        RECT  40.32 1.057 40.44 117.999 ;
        RECT  34.92 1.057 35.04 117.999 ;
        RECT  29.52 1.057 29.64 117.999 ;
        RECT  24.12 1.057 24.24 117.999 ;
        RECT  18.72 1.057 18.84 117.999 ;
        RECT  13.32 1.057 13.44 117.999 ;
        RECT  7.92 1.057 8.04 117.999 ;
        RECT  2.52 1.057 2.64 117.999 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  175.512 1.071 175.632 118.013 ;
        RECT  170.112 1.071 170.232 118.013 ;
        RECT  164.712 1.071 164.832 118.013 ;
        RECT  159.312 1.071 159.432 118.013 ;
        RECT  153.912 1.071 154.032 118.013 ;
        RECT  148.512 1.071 148.632 118.013 ;
        RECT  143.112 1.071 143.232 118.013 ;
        RECT  137.712 1.071 137.832 118.013 ;
        RECT  132.312 1.071 132.432 118.013 ;
        RECT  126.912 1.071 127.032 118.013 ;
        RECT  121.512 1.071 121.632 118.013 ;
        RECT  116.112 1.071 116.232 118.013 ;
        RECT  110.712 1.071 110.832 118.013 ;
        RECT  105.312 1.071 105.432 118.013 ;
        RECT  99.912 1.071 100.032 117.999 ;
        RECT  94.512 1.071 94.632 117.999 ;
        RECT  89.112 1.071 89.232 117.999 ;
        RECT  83.712 1.071 83.832 117.999 ;
        RECT  78.312 1.071 78.432 118.013 ;
        RECT  72.912 1.071 73.032 118.013 ;
        RECT  67.512 1.071 67.632 117.999 ;
        RECT  62.112 1.071 62.232 117.999 ;
        RECT  56.712 1.071 56.832 117.999 ;
        RECT  51.312 1.071 51.432 117.999 ;
        RECT  45.912 1.071 46.032 117.999 ;
        RECT  40.512 1.071 40.632 117.999 ;
        RECT  35.112 1.071 35.232 117.999 ;
        RECT  29.712 1.071 29.832 118.013 ;
        RECT  24.312 1.071 24.432 118.013 ;
        RECT  18.912 1.071 19.032 117.999 ;
        RECT  13.512 1.071 13.632 117.999 ;
        RECT  8.112 1.071 8.232 117.999 ;
        RECT  2.712 1.071 2.832 117.999 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER LVTP ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER RVTN ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER RVTP ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER M1 ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER M2 ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER M3 ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER M4 ;
     RECT  1.08 0 176.472 118.013 ;
    LAYER M5 ;
     RECT  1.08 0 176.472 118.013 ;
  END
END pme_slice
END LIBRARY
