# Derived from the base revision's views by tests/abstract_cases.py: xl_valid left out of the LEF and the Liberty.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gifu_tlb
  FOREIGN gifu_tlb 0 0 ;
  CLASS BLOCK ;
  SIZE 434.484 BY 90.45 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 60.24 434.484 60.264 ;
    END
  END core_clk
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 60.48 434.484 60.504 ;
    END
  END apb_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 59.808 434.484 59.832 ;
    END
  END core_rst_n
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.352 0 182.376 0.084 ;
    END
  END req_valid
  PIN req_va[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.792 0 3.816 0.084 ;
    END
  END req_va[0]
  PIN req_va[767]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  420.144 0 420.168 0.084 ;
    END
  END req_va[767]
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.608 0 184.632 0.084 ;
    END
  END req_ready
  PIN xl_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.656 90.366 172.68 90.45 ;
    END
  END xl_ready
  PIN xl_pa[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 90.366 2.904 90.45 ;
    END
  END xl_pa[0]
  PIN mmu_walk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.976 0.084 87 ;
    END
  END mmu_walk_valid
  PIN mmu_resp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END mmu_resp_valid
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 87.12 434.484 87.144 ;
    END
  END apb_psel
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 71.856 434.484 71.88 ;
    END
  END apb_prdata[0]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 45.6 434.484 45.624 ;
    END
  END scan_in[16]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  434.4 44.928 434.484 44.952 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  430.75 2.151 431.166 88.299 ;
        RECT  425.35 2.151 425.766 88.299 ;
        RECT  419.95 2.151 420.366 88.299 ;
        RECT  414.55 2.151 414.966 88.299 ;
        RECT  409.15 2.151 409.566 88.299 ;
        RECT  403.75 2.151 404.166 88.299 ;
        RECT  398.35 2.151 398.766 88.299 ;
        RECT  392.95 2.151 393.366 88.299 ;
        RECT  387.55 2.151 387.966 88.299 ;
        RECT  382.15 2.151 382.566 88.299 ;
        RECT  376.75 2.151 377.166 88.299 ;
        RECT  371.35 2.151 371.766 88.299 ;
        RECT  365.95 2.151 366.366 88.299 ;
        RECT  360.55 2.151 360.966 88.299 ;
        RECT  355.15 2.151 355.566 88.299 ;
        RECT  349.75 2.151 350.166 88.299 ;
        RECT  344.35 2.151 344.766 88.299 ;
        RECT  338.95 2.151 339.366 88.299 ;
        RECT  333.55 2.151 333.966 88.299 ;
        RECT  328.15 2.151 328.566 88.299 ;
        RECT  322.75 2.151 323.166 88.299 ;
        RECT  317.35 2.151 317.766 88.299 ;
        RECT  311.95 2.151 312.366 88.299 ;
        RECT  306.55 2.151 306.966 88.299 ;
        RECT  301.15 2.151 301.566 88.299 ;
        RECT  295.75 2.151 296.166 88.299 ;
        RECT  290.35 2.151 290.766 88.299 ;
        RECT  284.95 2.151 285.366 88.299 ;
        RECT  279.55 2.151 279.966 88.299 ;
        RECT  274.15 2.151 274.566 88.299 ;
        RECT  268.75 2.151 269.166 88.299 ;
        RECT  263.35 2.151 263.766 88.299 ;
        RECT  257.95 2.151 258.366 88.299 ;
        RECT  252.55 2.151 252.966 88.299 ;
        RECT  247.15 2.151 247.566 88.299 ;
        RECT  241.75 2.151 242.166 88.299 ;
        RECT  236.35 2.151 236.766 88.299 ;
        RECT  230.95 2.151 231.366 88.299 ;
        RECT  225.55 2.151 225.966 88.299 ;
        RECT  220.15 2.151 220.566 88.299 ;
        RECT  214.75 2.151 215.166 88.299 ;
        RECT  209.35 2.151 209.766 88.299 ;
        RECT  203.95 2.151 204.366 88.299 ;
        RECT  198.55 2.151 198.966 88.299 ;
        RECT  193.15 2.151 193.566 88.299 ;
        RECT  187.75 2.151 188.166 88.299 ;
        RECT  182.35 2.151 182.766 88.299 ;
        RECT  176.95 2.151 177.366 88.299 ;
        RECT  171.55 2.151 171.966 88.299 ;
        RECT  166.15 2.151 166.566 88.299 ;
        RECT  160.75 2.151 161.166 88.299 ;
        RECT  155.35 2.151 155.766 88.299 ;
        RECT  149.95 2.151 150.366 88.299 ;
        RECT  144.55 2.151 144.966 88.299 ;
        RECT  139.15 2.151 139.566 88.299 ;
        RECT  133.75 2.151 134.166 88.299 ;
        RECT  128.35 2.151 128.766 88.299 ;
        RECT  122.95 2.151 123.366 88.299 ;
        RECT  117.55 2.151 117.966 88.299 ;
        RECT  112.15 2.151 112.566 88.299 ;
        RECT  106.75 2.151 107.166 88.299 ;
        RECT  101.35 2.151 101.766 88.299 ;
        RECT  95.95 2.151 96.366 88.299 ;
        RECT  90.55 2.151 90.966 88.299 ;
        RECT  85.15 2.151 85.566 88.299 ;
        RECT  79.75 2.151 80.166 88.299 ;
        RECT  74.35 2.151 74.766 88.299 ;
        RECT  68.95 2.151 69.366 88.299 ;
        RECT  63.55 2.151 63.966 88.299 ;
        RECT  58.15 2.151 58.566 88.299 ;
        RECT  52.75 2.151 53.166 88.299 ;
        RECT  47.35 2.151 47.766 88.299 ;
        RECT  41.95 2.151 42.366 88.299 ;
        RECT  36.55 2.151 36.966 88.299 ;
        RECT  31.15 2.151 31.566 88.299 ;
        RECT  25.75 2.151 26.166 88.299 ;
        RECT  20.35 2.151 20.766 88.299 ;
        RECT  14.95 2.151 15.366 88.299 ;
        RECT  9.55 2.151 9.966 88.299 ;
        RECT  4.15 2.151 4.566 88.299 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  429.918 2.151 430.334 88.299 ;
        RECT  424.518 2.151 424.934 88.299 ;
        RECT  419.118 2.151 419.534 88.299 ;
        RECT  413.718 2.151 414.134 88.299 ;
        RECT  408.318 2.151 408.734 88.299 ;
        RECT  402.918 2.151 403.334 88.299 ;
        RECT  397.518 2.151 397.934 88.299 ;
        RECT  392.118 2.151 392.534 88.299 ;
        RECT  386.718 2.151 387.134 88.299 ;
        RECT  381.318 2.151 381.734 88.299 ;
        RECT  375.918 2.151 376.334 88.299 ;
        RECT  370.518 2.151 370.934 88.299 ;
        RECT  365.118 2.151 365.534 88.299 ;
        RECT  359.718 2.151 360.134 88.299 ;
        RECT  354.318 2.151 354.734 88.299 ;
        RECT  348.918 2.151 349.334 88.299 ;
        RECT  343.518 2.151 343.934 88.299 ;
        RECT  338.118 2.151 338.534 88.299 ;
        RECT  332.718 2.151 333.134 88.299 ;
        RECT  327.318 2.151 327.734 88.299 ;
        RECT  321.918 2.151 322.334 88.299 ;
        RECT  316.518 2.151 316.934 88.299 ;
        RECT  311.118 2.151 311.534 88.299 ;
        RECT  305.718 2.151 306.134 88.299 ;
        RECT  300.318 2.151 300.734 88.299 ;
        RECT  294.918 2.151 295.334 88.299 ;
        RECT  289.518 2.151 289.934 88.299 ;
        RECT  284.118 2.151 284.534 88.299 ;
        RECT  278.718 2.151 279.134 88.299 ;
        RECT  273.318 2.151 273.734 88.299 ;
        RECT  267.918 2.151 268.334 88.299 ;
        RECT  262.518 2.151 262.934 88.299 ;
        RECT  257.118 2.151 257.534 88.299 ;
        RECT  251.718 2.151 252.134 88.299 ;
        RECT  246.318 2.151 246.734 88.299 ;
        RECT  240.918 2.151 241.334 88.299 ;
        RECT  235.518 2.151 235.934 88.299 ;
        RECT  230.118 2.151 230.534 88.299 ;
        RECT  224.718 2.151 225.134 88.299 ;
        RECT  219.318 2.151 219.734 88.299 ;
        RECT  213.918 2.151 214.334 88.299 ;
        RECT  208.518 2.151 208.934 88.299 ;
        RECT  203.118 2.151 203.534 88.299 ;
        RECT  197.718 2.151 198.134 88.299 ;
        RECT  192.318 2.151 192.734 88.299 ;
        RECT  186.918 2.151 187.334 88.299 ;
        RECT  181.518 2.151 181.934 88.299 ;
        RECT  176.118 2.151 176.534 88.299 ;
        RECT  170.718 2.151 171.134 88.299 ;
        RECT  165.318 2.151 165.734 88.299 ;
        RECT  159.918 2.151 160.334 88.299 ;
        RECT  154.518 2.151 154.934 88.299 ;
        RECT  149.118 2.151 149.534 88.299 ;
        RECT  143.718 2.151 144.134 88.299 ;
        RECT  138.318 2.151 138.734 88.299 ;
        RECT  132.918 2.151 133.334 88.299 ;
        RECT  127.518 2.151 127.934 88.299 ;
        RECT  122.118 2.151 122.534 88.299 ;
        RECT  116.718 2.151 117.134 88.299 ;
        RECT  111.318 2.151 111.734 88.299 ;
        RECT  105.918 2.151 106.334 88.299 ;
        RECT  100.518 2.151 100.934 88.299 ;
        RECT  95.118 2.151 95.534 88.299 ;
        RECT  89.718 2.151 90.134 88.299 ;
        RECT  84.318 2.151 84.734 88.299 ;
        RECT  78.918 2.151 79.334 88.299 ;
        RECT  73.518 2.151 73.934 88.299 ;
        RECT  68.118 2.151 68.534 88.299 ;
        RECT  62.718 2.151 63.134 88.299 ;
        RECT  57.318 2.151 57.734 88.299 ;
        RECT  51.918 2.151 52.334 88.299 ;
        RECT  46.518 2.151 46.934 88.299 ;
        RECT  41.118 2.151 41.534 88.299 ;
        RECT  35.718 2.151 36.134 88.299 ;
        RECT  30.318 2.151 30.734 88.299 ;
        RECT  24.918 2.151 25.334 88.299 ;
        RECT  19.518 2.151 19.934 88.299 ;
        RECT  14.118 2.151 14.534 88.299 ;
        RECT  8.718 2.151 9.134 88.299 ;
        RECT  3.318 2.151 3.734 88.299 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 434.484 90.45 ;
    LAYER LVTP ;
     RECT  0 0 434.484 90.45 ;
    LAYER SLVTN ;
     RECT  0 0 434.484 90.45 ;
    LAYER SLVTP ;
     RECT  0 0 434.484 90.45 ;
    LAYER M1 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M2 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M3 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M4 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M5 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M6 ;
     RECT  0 0 434.484 90.45 ;
    LAYER M7 ;
     RECT  0 0 434.484 90.45 ;
  END
END gifu_tlb
END LIBRARY
