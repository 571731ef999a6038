VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_only_clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 7 ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 810 1350 ) N ;
    - hclkbuf BUFx4_ASAP7_75t_L + PLACED ( 810 3510 ) N ;
    - u_reg_a SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) FS ;
    - u_reg_b SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) FS ;
    - u_sync_a SDFHx1_ASAP7_75t_R + PLACED ( 3240 3780 ) N ;
    - u_sync_b SDFHx1_ASAP7_75t_R + PLACED ( 5670 3780 ) N ;
    - spare_g0_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIRM ( 6750 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1500 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3800 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 0 1500 ) ( 900 * )
      NEW M3 ( 900 1500 ) VIA34
      NEW M2 ( 900 1500 ) VIA23
      NEW M1 ( 900 1500 ) VIA12 ;
    - clk_leaf ( clkbuf Y ) ( u_reg_a CLK ) ( u_reg_b CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 2700 ) ( 3000 * )
      NEW M4 ( 3000 2700 ) ( 5000 * )
      NEW M4 ( 5000 2700 ) ( 7000 * )
      NEW M3 ( 1000 1500 ) ( * 2700 )
      NEW M3 ( 3000 1200 ) ( * 2700 )
      NEW M3 ( 5000 1200 ) ( * 2700 )
      NEW M3 ( 7000 1500 ) ( * 2700 )
      NEW M3 ( 1000 2700 ) VIA34
      NEW M3 ( 3000 2700 ) VIA34
      NEW M3 ( 5000 2700 ) VIA34
      NEW M3 ( 7000 2700 ) VIA34
      NEW M2 ( 1000 1500 ) VIA23
      NEW M2 ( 3000 1200 ) VIA23
      NEW M2 ( 5000 1200 ) VIA23
      NEW M2 ( 7000 1500 ) VIA23
      NEW M2 ( 3000 1200 ) RECT ( -23 -9 0 9 )
      NEW M1 ( 1000 1500 ) VIA12
      NEW M1 ( 3000 1200 ) VIA12
      NEW M1 ( 5000 1200 ) VIA12
      NEW M1 ( 7000 1500 ) VIA12 ;
    - hclk ( PIN hclk ) ( hclkbuf A ) + USE CLOCK
      + ROUTED M4 ( 0 3800 ) ( 900 * )
      NEW M3 ( 900 3800 ) VIA34
      NEW M2 ( 900 3800 ) VIA23
      NEW M1 ( 900 3800 ) VIA12 ;
    - hclk_leaf ( hclkbuf Y ) ( u_sync_a CLK ) ( u_sync_b CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 4200 ) ( 3500 * )
      NEW M4 ( 3500 4200 ) ( 6000 * )
      NEW M3 ( 1000 3800 ) ( * 4200 )
      NEW M3 ( 3500 3800 ) ( * 4200 )
      NEW M3 ( 6000 3800 ) ( * 4200 )
      NEW M3 ( 1000 4200 ) VIA34
      NEW M3 ( 3500 4200 ) VIA34
      NEW M3 ( 6000 4200 ) VIA34
      NEW M2 ( 1000 3800 ) VIA23
      NEW M2 ( 3500 3800 ) VIA23
      NEW M2 ( 6000 3800 ) VIA23
      NEW M1 ( 1000 3800 ) VIA12
      NEW M1 ( 3500 3800 ) VIA12
      NEW M1 ( 6000 3800 ) VIA12 ;
END NETS
END DESIGN
