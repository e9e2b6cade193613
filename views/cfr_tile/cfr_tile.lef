VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cfr_tile
  FOREIGN cfr_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 112.05 BY 112.05 ;
  PIN bc_e1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.664 0 47.688 0.192 ;
    END
  END bc_e1_data[0]
  PIN bc_e1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.784 0 44.808 0.192 ;
    END
  END bc_e1_data[10]
  PIN bc_e1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 0 44.52 0.192 ;
    END
  END bc_e1_data[11]
  PIN bc_e1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.208 0 44.232 0.192 ;
    END
  END bc_e1_data[12]
  PIN bc_e1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.192 ;
    END
  END bc_e1_data[13]
  PIN bc_e1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.632 0 43.656 0.192 ;
    END
  END bc_e1_data[14]
  PIN bc_e1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 0 43.368 0.192 ;
    END
  END bc_e1_data[15]
  PIN bc_e1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.056 0 43.08 0.192 ;
    END
  END bc_e1_data[16]
  PIN bc_e1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.192 ;
    END
  END bc_e1_data[17]
  PIN bc_e1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.48 0 42.504 0.192 ;
    END
  END bc_e1_data[18]
  PIN bc_e1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.192 0 42.216 0.192 ;
    END
  END bc_e1_data[19]
  PIN bc_e1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 0 47.4 0.192 ;
    END
  END bc_e1_data[1]
  PIN bc_e1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.192 ;
    END
  END bc_e1_data[20]
  PIN bc_e1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 0 41.64 0.192 ;
    END
  END bc_e1_data[21]
  PIN bc_e1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.328 0 41.352 0.192 ;
    END
  END bc_e1_data[22]
  PIN bc_e1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 0 41.064 0.192 ;
    END
  END bc_e1_data[23]
  PIN bc_e1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.752 0 40.776 0.192 ;
    END
  END bc_e1_data[24]
  PIN bc_e1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.464 0 40.488 0.192 ;
    END
  END bc_e1_data[25]
  PIN bc_e1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.176 0 40.2 0.192 ;
    END
  END bc_e1_data[26]
  PIN bc_e1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 0 39.912 0.192 ;
    END
  END bc_e1_data[27]
  PIN bc_e1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.6 0 39.624 0.192 ;
    END
  END bc_e1_data[28]
  PIN bc_e1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.312 0 39.336 0.192 ;
    END
  END bc_e1_data[29]
  PIN bc_e1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.088 0 47.112 0.192 ;
    END
  END bc_e1_data[2]
  PIN bc_e1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 0 39.048 0.192 ;
    END
  END bc_e1_data[30]
  PIN bc_e1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.736 0 38.76 0.192 ;
    END
  END bc_e1_data[31]
  PIN bc_e1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 0 46.824 0.192 ;
    END
  END bc_e1_data[3]
  PIN bc_e1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.512 0 46.536 0.192 ;
    END
  END bc_e1_data[4]
  PIN bc_e1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.224 0 46.248 0.192 ;
    END
  END bc_e1_data[5]
  PIN bc_e1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.936 0 45.96 0.192 ;
    END
  END bc_e1_data[6]
  PIN bc_e1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.648 0 45.672 0.192 ;
    END
  END bc_e1_data[7]
  PIN bc_e1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.36 0 45.384 0.192 ;
    END
  END bc_e1_data[8]
  PIN bc_e1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 0 45.096 0.192 ;
    END
  END bc_e1_data[9]
  PIN bc_e1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 0 38.472 0.192 ;
    END
  END bc_e1_valid
  PIN bc_e2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.192 0 78.216 0.192 ;
    END
  END bc_e2_data[0]
  PIN bc_e2_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.072 0 81.096 0.192 ;
    END
  END bc_e2_data[10]
  PIN bc_e2_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.36 0 81.384 0.192 ;
    END
  END bc_e2_data[11]
  PIN bc_e2_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.648 0 81.672 0.192 ;
    END
  END bc_e2_data[12]
  PIN bc_e2_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.936 0 81.96 0.192 ;
    END
  END bc_e2_data[13]
  PIN bc_e2_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.224 0 82.248 0.192 ;
    END
  END bc_e2_data[14]
  PIN bc_e2_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.512 0 82.536 0.192 ;
    END
  END bc_e2_data[15]
  PIN bc_e2_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.8 0 82.824 0.192 ;
    END
  END bc_e2_data[16]
  PIN bc_e2_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.088 0 83.112 0.192 ;
    END
  END bc_e2_data[17]
  PIN bc_e2_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.376 0 83.4 0.192 ;
    END
  END bc_e2_data[18]
  PIN bc_e2_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.664 0 83.688 0.192 ;
    END
  END bc_e2_data[19]
  PIN bc_e2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.48 0 78.504 0.192 ;
    END
  END bc_e2_data[1]
  PIN bc_e2_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.952 0 83.976 0.192 ;
    END
  END bc_e2_data[20]
  PIN bc_e2_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.24 0 84.264 0.192 ;
    END
  END bc_e2_data[21]
  PIN bc_e2_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.528 0 84.552 0.192 ;
    END
  END bc_e2_data[22]
  PIN bc_e2_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 0 84.84 0.192 ;
    END
  END bc_e2_data[23]
  PIN bc_e2_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.104 0 85.128 0.192 ;
    END
  END bc_e2_data[24]
  PIN bc_e2_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.392 0 85.416 0.192 ;
    END
  END bc_e2_data[25]
  PIN bc_e2_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.68 0 85.704 0.192 ;
    END
  END bc_e2_data[26]
  PIN bc_e2_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.968 0 85.992 0.192 ;
    END
  END bc_e2_data[27]
  PIN bc_e2_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.256 0 86.28 0.192 ;
    END
  END bc_e2_data[28]
  PIN bc_e2_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.544 0 86.568 0.192 ;
    END
  END bc_e2_data[29]
  PIN bc_e2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.768 0 78.792 0.192 ;
    END
  END bc_e2_data[2]
  PIN bc_e2_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.832 0 86.856 0.192 ;
    END
  END bc_e2_data[30]
  PIN bc_e2_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 0 87.144 0.192 ;
    END
  END bc_e2_data[31]
  PIN bc_e2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.056 0 79.08 0.192 ;
    END
  END bc_e2_data[3]
  PIN bc_e2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.344 0 79.368 0.192 ;
    END
  END bc_e2_data[4]
  PIN bc_e2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.632 0 79.656 0.192 ;
    END
  END bc_e2_data[5]
  PIN bc_e2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 0 79.944 0.192 ;
    END
  END bc_e2_data[6]
  PIN bc_e2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.208 0 80.232 0.192 ;
    END
  END bc_e2_data[7]
  PIN bc_e2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.496 0 80.52 0.192 ;
    END
  END bc_e2_data[8]
  PIN bc_e2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.784 0 80.808 0.192 ;
    END
  END bc_e2_data[9]
  PIN bc_e2_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.408 0 87.432 0.192 ;
    END
  END bc_e2_valid
  PIN bc_x_burst
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.944 0 28.968 0.192 ;
    END
  END bc_x_burst
  PIN bc_x_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 0 28.68 0.192 ;
    END
  END bc_x_data[0]
  PIN bc_x_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 0 25.8 0.192 ;
    END
  END bc_x_data[10]
  PIN bc_x_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.488 0 25.512 0.192 ;
    END
  END bc_x_data[11]
  PIN bc_x_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 0 25.224 0.192 ;
    END
  END bc_x_data[12]
  PIN bc_x_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.912 0 24.936 0.192 ;
    END
  END bc_x_data[13]
  PIN bc_x_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.624 0 24.648 0.192 ;
    END
  END bc_x_data[14]
  PIN bc_x_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 0 24.36 0.192 ;
    END
  END bc_x_data[15]
  PIN bc_x_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.048 0 24.072 0.192 ;
    END
  END bc_x_data[16]
  PIN bc_x_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.76 0 23.784 0.192 ;
    END
  END bc_x_data[17]
  PIN bc_x_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 0 23.496 0.192 ;
    END
  END bc_x_data[18]
  PIN bc_x_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 0 23.208 0.192 ;
    END
  END bc_x_data[19]
  PIN bc_x_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.368 0 28.392 0.192 ;
    END
  END bc_x_data[1]
  PIN bc_x_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.896 0 22.92 0.192 ;
    END
  END bc_x_data[20]
  PIN bc_x_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 0 22.632 0.192 ;
    END
  END bc_x_data[21]
  PIN bc_x_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 0 22.344 0.192 ;
    END
  END bc_x_data[22]
  PIN bc_x_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.032 0 22.056 0.192 ;
    END
  END bc_x_data[23]
  PIN bc_x_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.744 0 21.768 0.192 ;
    END
  END bc_x_data[24]
  PIN bc_x_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 0 21.48 0.192 ;
    END
  END bc_x_data[25]
  PIN bc_x_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.168 0 21.192 0.192 ;
    END
  END bc_x_data[26]
  PIN bc_x_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.88 0 20.904 0.192 ;
    END
  END bc_x_data[27]
  PIN bc_x_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.592 0 20.616 0.192 ;
    END
  END bc_x_data[28]
  PIN bc_x_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 0 20.328 0.192 ;
    END
  END bc_x_data[29]
  PIN bc_x_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.08 0 28.104 0.192 ;
    END
  END bc_x_data[2]
  PIN bc_x_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 0 20.04 0.192 ;
    END
  END bc_x_data[30]
  PIN bc_x_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.728 0 19.752 0.192 ;
    END
  END bc_x_data[31]
  PIN bc_x_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.792 0 27.816 0.192 ;
    END
  END bc_x_data[3]
  PIN bc_x_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 0 27.528 0.192 ;
    END
  END bc_x_data[4]
  PIN bc_x_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 0 27.24 0.192 ;
    END
  END bc_x_data[5]
  PIN bc_x_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 0 26.952 0.192 ;
    END
  END bc_x_data[6]
  PIN bc_x_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.64 0 26.664 0.192 ;
    END
  END bc_x_data[7]
  PIN bc_x_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.352 0 26.376 0.192 ;
    END
  END bc_x_data[8]
  PIN bc_x_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.064 0 26.088 0.192 ;
    END
  END bc_x_data[9]
  PIN bc_x_set[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 0 19.464 0.192 ;
    END
  END bc_x_set[0]
  PIN bc_x_set[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.152 0 19.176 0.192 ;
    END
  END bc_x_set[1]
  PIN bc_x_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.864 0 18.888 0.192 ;
    END
  END bc_x_valid
  PIN bc_y1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.472 0 59.496 0.192 ;
    END
  END bc_y1_data[0]
  PIN bc_y1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.352 0 62.376 0.192 ;
    END
  END bc_y1_data[10]
  PIN bc_y1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.64 0 62.664 0.192 ;
    END
  END bc_y1_data[11]
  PIN bc_y1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.928 0 62.952 0.192 ;
    END
  END bc_y1_data[12]
  PIN bc_y1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.216 0 63.24 0.192 ;
    END
  END bc_y1_data[13]
  PIN bc_y1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 0 63.528 0.192 ;
    END
  END bc_y1_data[14]
  PIN bc_y1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 0 63.816 0.192 ;
    END
  END bc_y1_data[15]
  PIN bc_y1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.08 0 64.104 0.192 ;
    END
  END bc_y1_data[16]
  PIN bc_y1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 0 64.392 0.192 ;
    END
  END bc_y1_data[17]
  PIN bc_y1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.656 0 64.68 0.192 ;
    END
  END bc_y1_data[18]
  PIN bc_y1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 0 64.968 0.192 ;
    END
  END bc_y1_data[19]
  PIN bc_y1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.76 0 59.784 0.192 ;
    END
  END bc_y1_data[1]
  PIN bc_y1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.232 0 65.256 0.192 ;
    END
  END bc_y1_data[20]
  PIN bc_y1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.52 0 65.544 0.192 ;
    END
  END bc_y1_data[21]
  PIN bc_y1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.808 0 65.832 0.192 ;
    END
  END bc_y1_data[22]
  PIN bc_y1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 0 66.12 0.192 ;
    END
  END bc_y1_data[23]
  PIN bc_y1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.384 0 66.408 0.192 ;
    END
  END bc_y1_data[24]
  PIN bc_y1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.672 0 66.696 0.192 ;
    END
  END bc_y1_data[25]
  PIN bc_y1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.96 0 66.984 0.192 ;
    END
  END bc_y1_data[26]
  PIN bc_y1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.248 0 67.272 0.192 ;
    END
  END bc_y1_data[27]
  PIN bc_y1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 0 67.56 0.192 ;
    END
  END bc_y1_data[28]
  PIN bc_y1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.192 ;
    END
  END bc_y1_data[29]
  PIN bc_y1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.192 ;
    END
  END bc_y1_data[2]
  PIN bc_y1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.112 0 68.136 0.192 ;
    END
  END bc_y1_data[30]
  PIN bc_y1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.4 0 68.424 0.192 ;
    END
  END bc_y1_data[31]
  PIN bc_y1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 0 60.36 0.192 ;
    END
  END bc_y1_data[3]
  PIN bc_y1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 0 60.648 0.192 ;
    END
  END bc_y1_data[4]
  PIN bc_y1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.912 0 60.936 0.192 ;
    END
  END bc_y1_data[5]
  PIN bc_y1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.2 0 61.224 0.192 ;
    END
  END bc_y1_data[6]
  PIN bc_y1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.488 0 61.512 0.192 ;
    END
  END bc_y1_data[7]
  PIN bc_y1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.776 0 61.8 0.192 ;
    END
  END bc_y1_data[8]
  PIN bc_y1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.064 0 62.088 0.192 ;
    END
  END bc_y1_data[9]
  PIN bc_y1_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.688 0 68.712 0.192 ;
    END
  END bc_y1_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.016 0 56.04 0.192 ;
    END
  END clk
  PIN ga_corr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.696 0 87.72 0.192 ;
    END
  END ga_corr_data[0]
  PIN ga_corr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.576 0 90.6 0.192 ;
    END
  END ga_corr_data[10]
  PIN ga_corr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.864 0 90.888 0.192 ;
    END
  END ga_corr_data[11]
  PIN ga_corr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.152 0 91.176 0.192 ;
    END
  END ga_corr_data[12]
  PIN ga_corr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.44 0 91.464 0.192 ;
    END
  END ga_corr_data[13]
  PIN ga_corr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 0 91.752 0.192 ;
    END
  END ga_corr_data[14]
  PIN ga_corr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.016 0 92.04 0.192 ;
    END
  END ga_corr_data[15]
  PIN ga_corr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.304 0 92.328 0.192 ;
    END
  END ga_corr_data[16]
  PIN ga_corr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.592 0 92.616 0.192 ;
    END
  END ga_corr_data[17]
  PIN ga_corr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.88 0 92.904 0.192 ;
    END
  END ga_corr_data[18]
  PIN ga_corr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 0 93.192 0.192 ;
    END
  END ga_corr_data[19]
  PIN ga_corr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.984 0 88.008 0.192 ;
    END
  END ga_corr_data[1]
  PIN ga_corr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.456 0 93.48 0.192 ;
    END
  END ga_corr_data[20]
  PIN ga_corr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.744 0 93.768 0.192 ;
    END
  END ga_corr_data[21]
  PIN ga_corr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.032 0 94.056 0.192 ;
    END
  END ga_corr_data[22]
  PIN ga_corr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.192 ;
    END
  END ga_corr_data[23]
  PIN ga_corr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 0 94.632 0.192 ;
    END
  END ga_corr_data[24]
  PIN ga_corr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.896 0 94.92 0.192 ;
    END
  END ga_corr_data[25]
  PIN ga_corr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.184 0 95.208 0.192 ;
    END
  END ga_corr_data[26]
  PIN ga_corr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.472 0 95.496 0.192 ;
    END
  END ga_corr_data[27]
  PIN ga_corr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.76 0 95.784 0.192 ;
    END
  END ga_corr_data[28]
  PIN ga_corr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 0 96.072 0.192 ;
    END
  END ga_corr_data[29]
  PIN ga_corr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.272 0 88.296 0.192 ;
    END
  END ga_corr_data[2]
  PIN ga_corr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.336 0 96.36 0.192 ;
    END
  END ga_corr_data[30]
  PIN ga_corr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.624 0 96.648 0.192 ;
    END
  END ga_corr_data[31]
  PIN ga_corr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.56 0 88.584 0.192 ;
    END
  END ga_corr_data[3]
  PIN ga_corr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.848 0 88.872 0.192 ;
    END
  END ga_corr_data[4]
  PIN ga_corr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.136 0 89.16 0.192 ;
    END
  END ga_corr_data[5]
  PIN ga_corr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.424 0 89.448 0.192 ;
    END
  END ga_corr_data[6]
  PIN ga_corr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.712 0 89.736 0.192 ;
    END
  END ga_corr_data[7]
  PIN ga_corr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 0 90.024 0.192 ;
    END
  END ga_corr_data[8]
  PIN ga_corr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.288 0 90.312 0.192 ;
    END
  END ga_corr_data[9]
  PIN ga_e1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.192 ;
    END
  END ga_e1_data[0]
  PIN ga_e1_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 0 15.72 0.192 ;
    END
  END ga_e1_data[10]
  PIN ga_e1_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.408 0 15.432 0.192 ;
    END
  END ga_e1_data[11]
  PIN ga_e1_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.192 ;
    END
  END ga_e1_data[12]
  PIN ga_e1_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.832 0 14.856 0.192 ;
    END
  END ga_e1_data[13]
  PIN ga_e1_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.544 0 14.568 0.192 ;
    END
  END ga_e1_data[14]
  PIN ga_e1_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.256 0 14.28 0.192 ;
    END
  END ga_e1_data[15]
  PIN ga_e1_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.968 0 13.992 0.192 ;
    END
  END ga_e1_data[16]
  PIN ga_e1_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.68 0 13.704 0.192 ;
    END
  END ga_e1_data[17]
  PIN ga_e1_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.392 0 13.416 0.192 ;
    END
  END ga_e1_data[18]
  PIN ga_e1_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.104 0 13.128 0.192 ;
    END
  END ga_e1_data[19]
  PIN ga_e1_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.288 0 18.312 0.192 ;
    END
  END ga_e1_data[1]
  PIN ga_e1_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 0 12.84 0.192 ;
    END
  END ga_e1_data[20]
  PIN ga_e1_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.528 0 12.552 0.192 ;
    END
  END ga_e1_data[21]
  PIN ga_e1_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 0 12.264 0.192 ;
    END
  END ga_e1_data[22]
  PIN ga_e1_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.952 0 11.976 0.192 ;
    END
  END ga_e1_data[23]
  PIN ga_e1_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.664 0 11.688 0.192 ;
    END
  END ga_e1_data[24]
  PIN ga_e1_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.376 0 11.4 0.192 ;
    END
  END ga_e1_data[25]
  PIN ga_e1_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.088 0 11.112 0.192 ;
    END
  END ga_e1_data[26]
  PIN ga_e1_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 0 10.824 0.192 ;
    END
  END ga_e1_data[27]
  PIN ga_e1_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.512 0 10.536 0.192 ;
    END
  END ga_e1_data[28]
  PIN ga_e1_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.224 0 10.248 0.192 ;
    END
  END ga_e1_data[29]
  PIN ga_e1_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18 0 18.024 0.192 ;
    END
  END ga_e1_data[2]
  PIN ga_e1_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.936 0 9.96 0.192 ;
    END
  END ga_e1_data[30]
  PIN ga_e1_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.648 0 9.672 0.192 ;
    END
  END ga_e1_data[31]
  PIN ga_e1_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.712 0 17.736 0.192 ;
    END
  END ga_e1_data[3]
  PIN ga_e1_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.424 0 17.448 0.192 ;
    END
  END ga_e1_data[4]
  PIN ga_e1_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.136 0 17.16 0.192 ;
    END
  END ga_e1_data[5]
  PIN ga_e1_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 0 16.872 0.192 ;
    END
  END ga_e1_data[6]
  PIN ga_e1_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.56 0 16.584 0.192 ;
    END
  END ga_e1_data[7]
  PIN ga_e1_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 0 16.296 0.192 ;
    END
  END ga_e1_data[8]
  PIN ga_e1_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.984 0 16.008 0.192 ;
    END
  END ga_e1_data[9]
  PIN ga_e2_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.976 0 69 0.192 ;
    END
  END ga_e2_data[0]
  PIN ga_e2_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.856 0 71.88 0.192 ;
    END
  END ga_e2_data[10]
  PIN ga_e2_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.144 0 72.168 0.192 ;
    END
  END ga_e2_data[11]
  PIN ga_e2_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.432 0 72.456 0.192 ;
    END
  END ga_e2_data[12]
  PIN ga_e2_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.72 0 72.744 0.192 ;
    END
  END ga_e2_data[13]
  PIN ga_e2_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.008 0 73.032 0.192 ;
    END
  END ga_e2_data[14]
  PIN ga_e2_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 0 73.32 0.192 ;
    END
  END ga_e2_data[15]
  PIN ga_e2_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.584 0 73.608 0.192 ;
    END
  END ga_e2_data[16]
  PIN ga_e2_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 0 73.896 0.192 ;
    END
  END ga_e2_data[17]
  PIN ga_e2_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.16 0 74.184 0.192 ;
    END
  END ga_e2_data[18]
  PIN ga_e2_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.448 0 74.472 0.192 ;
    END
  END ga_e2_data[19]
  PIN ga_e2_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.264 0 69.288 0.192 ;
    END
  END ga_e2_data[1]
  PIN ga_e2_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 0 74.76 0.192 ;
    END
  END ga_e2_data[20]
  PIN ga_e2_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.024 0 75.048 0.192 ;
    END
  END ga_e2_data[21]
  PIN ga_e2_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.312 0 75.336 0.192 ;
    END
  END ga_e2_data[22]
  PIN ga_e2_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.6 0 75.624 0.192 ;
    END
  END ga_e2_data[23]
  PIN ga_e2_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 0 75.912 0.192 ;
    END
  END ga_e2_data[24]
  PIN ga_e2_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.176 0 76.2 0.192 ;
    END
  END ga_e2_data[25]
  PIN ga_e2_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.464 0 76.488 0.192 ;
    END
  END ga_e2_data[26]
  PIN ga_e2_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.752 0 76.776 0.192 ;
    END
  END ga_e2_data[27]
  PIN ga_e2_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.04 0 77.064 0.192 ;
    END
  END ga_e2_data[28]
  PIN ga_e2_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.328 0 77.352 0.192 ;
    END
  END ga_e2_data[29]
  PIN ga_e2_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.552 0 69.576 0.192 ;
    END
  END ga_e2_data[2]
  PIN ga_e2_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.616 0 77.64 0.192 ;
    END
  END ga_e2_data[30]
  PIN ga_e2_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.904 0 77.928 0.192 ;
    END
  END ga_e2_data[31]
  PIN ga_e2_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.84 0 69.864 0.192 ;
    END
  END ga_e2_data[3]
  PIN ga_e2_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.128 0 70.152 0.192 ;
    END
  END ga_e2_data[4]
  PIN ga_e2_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.416 0 70.44 0.192 ;
    END
  END ga_e2_data[5]
  PIN ga_e2_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.704 0 70.728 0.192 ;
    END
  END ga_e2_data[6]
  PIN ga_e2_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.992 0 71.016 0.192 ;
    END
  END ga_e2_data[7]
  PIN ga_e2_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.28 0 71.304 0.192 ;
    END
  END ga_e2_data[8]
  PIN ga_e2_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.568 0 71.592 0.192 ;
    END
  END ga_e2_data[9]
  PIN ga_y1_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 0 38.184 0.192 ;
    END
  END ga_y1_data[0]
  PIN ga_y1_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.28 0 35.304 0.192 ;
    END
  END ga_y1_data[10]
  PIN ga_y1_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 0 35.016 0.192 ;
    END
  END ga_y1_data[11]
  PIN ga_y1_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.192 ;
    END
  END ga_y1_data[12]
  PIN ga_y1_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 0 34.44 0.192 ;
    END
  END ga_y1_data[13]
  PIN ga_y1_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.128 0 34.152 0.192 ;
    END
  END ga_y1_data[14]
  PIN ga_y1_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 0 33.864 0.192 ;
    END
  END ga_y1_data[15]
  PIN ga_y1_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.552 0 33.576 0.192 ;
    END
  END ga_y1_data[16]
  PIN ga_y1_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 0 33.288 0.192 ;
    END
  END ga_y1_data[17]
  PIN ga_y1_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 0 33 0.192 ;
    END
  END ga_y1_data[18]
  PIN ga_y1_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.688 0 32.712 0.192 ;
    END
  END ga_y1_data[19]
  PIN ga_y1_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 0 37.896 0.192 ;
    END
  END ga_y1_data[1]
  PIN ga_y1_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.4 0 32.424 0.192 ;
    END
  END ga_y1_data[20]
  PIN ga_y1_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 0 32.136 0.192 ;
    END
  END ga_y1_data[21]
  PIN ga_y1_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.824 0 31.848 0.192 ;
    END
  END ga_y1_data[22]
  PIN ga_y1_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.536 0 31.56 0.192 ;
    END
  END ga_y1_data[23]
  PIN ga_y1_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.248 0 31.272 0.192 ;
    END
  END ga_y1_data[24]
  PIN ga_y1_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.96 0 30.984 0.192 ;
    END
  END ga_y1_data[25]
  PIN ga_y1_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 0 30.696 0.192 ;
    END
  END ga_y1_data[26]
  PIN ga_y1_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 0 30.408 0.192 ;
    END
  END ga_y1_data[27]
  PIN ga_y1_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.096 0 30.12 0.192 ;
    END
  END ga_y1_data[28]
  PIN ga_y1_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.808 0 29.832 0.192 ;
    END
  END ga_y1_data[29]
  PIN ga_y1_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.584 0 37.608 0.192 ;
    END
  END ga_y1_data[2]
  PIN ga_y1_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 0 29.544 0.192 ;
    END
  END ga_y1_data[30]
  PIN ga_y1_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.232 0 29.256 0.192 ;
    END
  END ga_y1_data[31]
  PIN ga_y1_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 0 37.32 0.192 ;
    END
  END ga_y1_data[3]
  PIN ga_y1_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 0 37.032 0.192 ;
    END
  END ga_y1_data[4]
  PIN ga_y1_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.192 ;
    END
  END ga_y1_data[5]
  PIN ga_y1_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 0 36.456 0.192 ;
    END
  END ga_y1_data[6]
  PIN ga_y1_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.144 0 36.168 0.192 ;
    END
  END ga_y1_data[7]
  PIN ga_y1_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.856 0 35.88 0.192 ;
    END
  END ga_y1_data[8]
  PIN ga_y1_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 0 35.592 0.192 ;
    END
  END ga_y1_data[9]
  PIN ld_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 0 55.464 0.192 ;
    END
  END ld_addr[0]
  PIN ld_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.152 0 55.176 0.192 ;
    END
  END ld_addr[1]
  PIN ld_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.864 0 54.888 0.192 ;
    END
  END ld_addr[2]
  PIN ld_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.576 0 54.6 0.192 ;
    END
  END ld_addr[3]
  PIN ld_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 0 54.312 0.192 ;
    END
  END ld_addr[4]
  PIN ld_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54 0 54.024 0.192 ;
    END
  END ld_addr[5]
  PIN ld_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.712 0 53.736 0.192 ;
    END
  END ld_addr[6]
  PIN ld_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.424 0 53.448 0.192 ;
    END
  END ld_data[0]
  PIN ld_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.544 0 50.568 0.192 ;
    END
  END ld_data[10]
  PIN ld_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.256 0 50.28 0.192 ;
    END
  END ld_data[11]
  PIN ld_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.968 0 49.992 0.192 ;
    END
  END ld_data[12]
  PIN ld_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 0 49.704 0.192 ;
    END
  END ld_data[13]
  PIN ld_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.392 0 49.416 0.192 ;
    END
  END ld_data[14]
  PIN ld_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.192 ;
    END
  END ld_data[15]
  PIN ld_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.816 0 48.84 0.192 ;
    END
  END ld_data[16]
  PIN ld_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.528 0 48.552 0.192 ;
    END
  END ld_data[17]
  PIN ld_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 0 48.264 0.192 ;
    END
  END ld_data[18]
  PIN ld_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.952 0 47.976 0.192 ;
    END
  END ld_data[19]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 0 53.16 0.192 ;
    END
  END ld_data[1]
  PIN ld_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.848 0 52.872 0.192 ;
    END
  END ld_data[2]
  PIN ld_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.56 0 52.584 0.192 ;
    END
  END ld_data[3]
  PIN ld_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.192 ;
    END
  END ld_data[4]
  PIN ld_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 0 52.008 0.192 ;
    END
  END ld_data[5]
  PIN ld_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.696 0 51.72 0.192 ;
    END
  END ld_data[6]
  PIN ld_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.408 0 51.432 0.192 ;
    END
  END ld_data[7]
  PIN ld_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.12 0 51.144 0.192 ;
    END
  END ld_data[8]
  PIN ld_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 0 50.856 0.192 ;
    END
  END ld_data[9]
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 0 55.752 0.192 ;
    END
  END ld_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.744 0 57.768 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.608 0 58.632 0.192 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.896 0 58.92 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 0 59.208 0.192 ;
    END
  END scan_out[1]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.032 0 58.056 0.192 ;
    END
  END test_mode
  PIN tile_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.592 0 56.616 0.192 ;
    END
  END tile_id[0]
  PIN tile_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 0 56.904 0.192 ;
    END
  END tile_id[1]
  PIN tile_id[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 0 57.192 0.192 ;
    END
  END tile_id[2]
  PIN tile_id[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.456 0 57.48 0.192 ;
    END
  END tile_id[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  110.52 1.057 110.64 110.979 ;
        RECT  105.12 1.057 105.24 110.979 ;
        RECT  99.72 1.057 99.84 110.979 ;
        RECT  94.32 1.057 94.44 110.979 ;
        RECT  88.92 1.057 89.04 110.979 ;
        RECT  83.52 1.057 83.64 110.979 ;
        RECT  78.12 1.057 78.24 110.979 ;
        RECT  72.72 1.057 72.84 110.979 ;
        RECT  67.32 1.057 67.44 110.979 ;
        RECT  61.92 1.057 62.04 110.979 ;
        RECT  56.52 1.057 56.64 110.979 ;
        RECT  51.12 1.057 51.24 110.979 ;
        RECT  45.72 1.057 45.84 110.979 ;
        RECT  40.32 1.057 40.44 110.979 ;
        RECT  34.92 1.057 35.04 110.979 ;
        RECT  29.52 1.057 29.64 110.979 ;
        RECT  24.12 1.057 24.24 110.979 ;
        RECT  18.72 1.057 18.84 110.979 ;
        RECT  13.32 1.057 13.44 110.979 ;
        RECT  7.92 1.057 8.04 110.979 ;
        RECT  2.52 1.057 2.64 110.979 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  110.712 1.071 110.832 110.993 ;
        RECT  105.312 1.071 105.432 110.993 ;
        RECT  99.912 1.071 100.032 110.993 ;
        RECT  94.512 1.071 94.632 110.993 ;
        RECT  89.112 1.071 89.232 110.993 ;
        RECT  83.712 1.071 83.832 110.993 ;
        RECT  78.312 1.071 78.432 110.993 ;
        RECT  72.912 1.071 73.032 110.993 ;
        RECT  67.512 1.071 67.632 110.993 ;
        RECT  62.112 1.071 62.232 110.993 ;
        RECT  56.712 1.071 56.832 110.993 ;
        RECT  51.312 1.071 51.432 110.993 ;
        RECT  45.912 1.071 46.032 110.993 ;
        RECT  40.512 1.071 40.632 110.993 ;
        RECT  35.112 1.071 35.232 110.993 ;
        RECT  29.712 1.071 29.832 110.993 ;
        RECT  24.312 1.071 24.432 110.993 ;
        RECT  18.912 1.071 19.032 110.993 ;
        RECT  13.512 1.071 13.632 110.993 ;
        RECT  8.112 1.071 8.232 110.993 ;
        RECT  2.712 1.071 2.832 110.993 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER LVTP ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER RVTN ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER RVTP ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER SLVTN ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER SLVTP ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER M1 ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER M2 ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER M3 ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER M4 ;
     RECT  1.08 0 110.97 110.993 ;
    LAYER M5 ;
     RECT  1.08 0 110.97 110.993 ;
  END
END cfr_tile
END LIBRARY
