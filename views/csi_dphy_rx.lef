# CSI-2 D-PHY receiver abstract from its data sheet, with estimated antenna areas
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO csi_dphy_rx
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN csi_dphy_rx 0 0 ;
  SIZE 420 BY 300 ;
  SYMMETRY X Y ;
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 133.31 299 133.57 300 ;
    END
  END en
  PIN lane_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 138.11 299 138.37 300 ;
    END
  END lane_en[0]
  PIN lane_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 142.91 299 143.17 300 ;
    END
  END lane_en[1]
  PIN term_en[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 147.71 299 147.97 300 ;
    END
  END term_en[0]
  PIN term_en[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 152.51 299 152.77 300 ;
    END
  END term_en[1]
  PIN term_en[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 157.31 299 157.57 300 ;
    END
  END term_en[2]
  PIN settle[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 162.11 299 162.37 300 ;
    END
  END settle[0]
  PIN settle[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 166.91 299 167.17 300 ;
    END
  END settle[1]
  PIN settle[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 171.71 299 171.97 300 ;
    END
  END settle[2]
  PIN settle[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 176.51 299 176.77 300 ;
    END
  END settle[3]
  PIN settle[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 181.31 299 181.57 300 ;
    END
  END settle[4]
  PIN settle[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 186.11 299 186.37 300 ;
    END
  END settle[5]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 190.91 299 191.17 300 ;
    END
  END clk
  PIN rx_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 195.71 299 195.97 300 ;
    END
  END rx_valid[0]
  PIN rx_valid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 200.51 299 200.77 300 ;
    END
  END rx_valid[1]
  PIN rx_sync_err[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 205.31 299 205.57 300 ;
    END
  END rx_sync_err[0]
  PIN rx_sync_err[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 210.11 299 210.37 300 ;
    END
  END rx_sync_err[1]
  PIN rx_data0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 214.91 299 215.17 300 ;
    END
  END rx_data0[0]
  PIN rx_data0[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 219.71 299 219.97 300 ;
    END
  END rx_data0[1]
  PIN rx_data0[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 224.51 299 224.77 300 ;
    END
  END rx_data0[2]
  PIN rx_data0[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 229.31 299 229.57 300 ;
    END
  END rx_data0[3]
  PIN rx_data0[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 234.11 299 234.37 300 ;
    END
  END rx_data0[4]
  PIN rx_data0[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 238.91 299 239.17 300 ;
    END
  END rx_data0[5]
  PIN rx_data0[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 243.71 299 243.97 300 ;
    END
  END rx_data0[6]
  PIN rx_data0[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 248.51 299 248.77 300 ;
    END
  END rx_data0[7]
  PIN rx_data1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 253.31 299 253.57 300 ;
    END
  END rx_data1[0]
  PIN rx_data1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 258.11 299 258.37 300 ;
    END
  END rx_data1[1]
  PIN rx_data1[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 262.91 299 263.17 300 ;
    END
  END rx_data1[2]
  PIN rx_data1[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 267.71 299 267.97 300 ;
    END
  END rx_data1[3]
  PIN rx_data1[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 272.51 299 272.77 300 ;
    END
  END rx_data1[4]
  PIN rx_data1[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 277.31 299 277.57 300 ;
    END
  END rx_data1[5]
  PIN rx_data1[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 282.11 299 282.37 300 ;
    END
  END rx_data1[6]
  PIN rx_data1[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 286.91 299 287.17 300 ;
    END
  END rx_data1[7]
  PIN d0_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 129.58 0 130.58 2 ;
    END
  END d0_p
  PIN d0_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 139.66 0 140.66 2 ;
    END
  END d0_n
  PIN clk_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 204.46 0 205.46 2 ;
    END
  END clk_p
  PIN clk_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 214.54 0 215.54 2 ;
    END
  END clk_n
  PIN d1_p
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 279.34 0 280.34 2 ;
    END
  END d1_p
  PIN d1_n
    DIRECTION INPUT ;
    USE ANALOG ;
    PORT
      LAYER Metal2 ;
        RECT 289.42 0 290.42 2 ;
    END
  END d1_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 40 298 50 300 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 370 298 380 300 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 60 298 70 300 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 350 298 360 300 ;
    END
  END VSS
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal2 ;
        RECT 20 0 30 2 ;
      LAYER Metal3 ;
        RECT 20 0 30 2 ;
    END
    PORT
      LAYER Metal2 ;
        RECT 390 0 400 2 ;
      LAYER Metal3 ;
        RECT 390 0 400 2 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal2 ;
        RECT 55 0 65 2 ;
      LAYER Metal3 ;
        RECT 55 0 65 2 ;
    END
    PORT
      LAYER Metal2 ;
        RECT 355 0 365 2 ;
      LAYER Metal3 ;
        RECT 355 0 365 2 ;
    END
  END VSSA
  OBS
    LAYER Metal1 ;
      RECT 0 0 420 300 ;
    LAYER Metal2 ;
      RECT 0 0 19.4 2.6 ;
      RECT 30.6 0 54.4 2.6 ;
      RECT 65.6 0 129.28 2.3 ;
      RECT 130.88 0 139.36 2.3 ;
      RECT 140.96 0 204.16 2.3 ;
      RECT 205.76 0 214.24 2.3 ;
      RECT 215.84 0 279.04 2.3 ;
      RECT 280.64 0 289.12 2.3 ;
      RECT 290.72 0 354.4 2.3 ;
      RECT 365.6 0 389.4 2.6 ;
      RECT 400.6 0 420 2.6 ;
      RECT 65.6 2.3 354.4 2.6 ;
      RECT 0 2.6 420 298.7 ;
      RECT 0 298.7 133.01 300 ;
      RECT 133.87 298.7 137.81 300 ;
      RECT 138.67 298.7 142.61 300 ;
      RECT 143.47 298.7 147.41 300 ;
      RECT 148.27 298.7 152.21 300 ;
      RECT 153.07 298.7 157.01 300 ;
      RECT 157.87 298.7 161.81 300 ;
      RECT 162.67 298.7 166.61 300 ;
      RECT 167.47 298.7 171.41 300 ;
      RECT 172.27 298.7 176.21 300 ;
      RECT 177.07 298.7 181.01 300 ;
      RECT 181.87 298.7 185.81 300 ;
      RECT 186.67 298.7 190.61 300 ;
      RECT 191.47 298.7 195.41 300 ;
      RECT 196.27 298.7 200.21 300 ;
      RECT 201.07 298.7 205.01 300 ;
      RECT 205.87 298.7 209.81 300 ;
      RECT 210.67 298.7 214.61 300 ;
      RECT 215.47 298.7 219.41 300 ;
      RECT 220.27 298.7 224.21 300 ;
      RECT 225.07 298.7 229.01 300 ;
      RECT 229.87 298.7 233.81 300 ;
      RECT 234.67 298.7 238.61 300 ;
      RECT 239.47 298.7 243.41 300 ;
      RECT 244.27 298.7 248.21 300 ;
      RECT 249.07 298.7 253.01 300 ;
      RECT 253.87 298.7 257.81 300 ;
      RECT 258.67 298.7 262.61 300 ;
      RECT 263.47 298.7 267.41 300 ;
      RECT 268.27 298.7 272.21 300 ;
      RECT 273.07 298.7 277.01 300 ;
      RECT 277.87 298.7 281.81 300 ;
      RECT 282.67 298.7 286.61 300 ;
      RECT 287.47 298.7 420 300 ;
    LAYER Metal3 ;
      RECT 0 0 19.4 2.6 ;
      RECT 30.6 0 54.4 2.6 ;
      RECT 65.6 0 354.4 2.6 ;
      RECT 365.6 0 389.4 2.6 ;
      RECT 400.6 0 420 2.6 ;
      RECT 0 2.6 420 300 ;
    LAYER Metal4 ;
      RECT 0 0 420 300 ;
    LAYER Metal5 ;
      RECT 0 0 420 300 ;
    LAYER TopMetal1 ;
      RECT 0 0 420 296.36 ;
      RECT 0 296.36 38.36 300 ;
      RECT 51.64 296.36 58.36 300 ;
      RECT 71.64 296.36 348.36 300 ;
      RECT 361.64 296.36 368.36 300 ;
      RECT 381.64 296.36 420 300 ;
  END
END csi_dphy_rx

END LIBRARY
