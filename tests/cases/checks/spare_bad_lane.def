# Lane for the spare-reach check: 45 logic cells on 40 x 30 um with spare groups at x = 10 um only,
# the two groups at x = 30 um taken out of the layout and the listing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30240 ) ;
COMPONENTS 88 ;
    - u_alu/g0 NAND2x1_ASAP7_75t_L + PLACED ( 1998 1350 ) FS ;
    - u_alu/g1 AO32x1_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
    - u_alu/g2 SDFHx1_ASAP7_75t_L + PLACED ( 10962 1350 ) FS ;
    - u_alu/g3 INVx1_ASAP7_75t_L + PLACED ( 15498 1350 ) FS ;
    - u_alu/g4 OAI22x1_ASAP7_75t_L + PLACED ( 19980 1350 ) FS ;
    - u_alu/g5 BUFx2_ASAP7_75t_L + PLACED ( 24462 1350 ) FS ;
    - u_alu/g6 NAND2x1_ASAP7_75t_L + PLACED ( 28998 1350 ) FS ;
    - u_alu/g7 AO32x1_ASAP7_75t_L + PLACED ( 33480 1350 ) FS ;
    - u_alu/g8 SDFHx1_ASAP7_75t_L + PLACED ( 37962 1350 ) FN ;
    - u_alu/g9 INVx1_ASAP7_75t_L + PLACED ( 1998 8100 ) N ;
    - u_alu/g10 OAI22x1_ASAP7_75t_L + PLACED ( 6480 8100 ) N ;
    - u_alu/g11 BUFx2_ASAP7_75t_L + PLACED ( 10962 8100 ) N ;
    - u_alu/g12 NAND2x1_ASAP7_75t_L + PLACED ( 15498 8100 ) N ;
    - u_alu/g13 AO32x1_ASAP7_75t_L + PLACED ( 19980 8100 ) N ;
    - u_alu/g14 SDFHx1_ASAP7_75t_L + PLACED ( 24462 8100 ) N ;
    - u_alu/g15 INVx1_ASAP7_75t_L + PLACED ( 28998 8100 ) N ;
    - u_alu/g16 OAI22x1_ASAP7_75t_L + PLACED ( 33480 8100 ) N ;
    - u_alu/g17 BUFx2_ASAP7_75t_L + PLACED ( 37962 8100 ) S ;
    - u_alu/g18 NAND2x1_ASAP7_75t_L + PLACED ( 1998 14850 ) FS ;
    - u_alu/g19 AO32x1_ASAP7_75t_L + PLACED ( 6480 14850 ) FS ;
    - u_alu/g20 SDFHx1_ASAP7_75t_L + PLACED ( 10962 14850 ) FS ;
    - u_alu/g21 INVx1_ASAP7_75t_L + PLACED ( 15498 14850 ) FS ;
    - u_alu/g22 OAI22x1_ASAP7_75t_L + PLACED ( 19980 14850 ) FS ;
    - u_alu/g23 BUFx2_ASAP7_75t_L + PLACED ( 24462 14850 ) FS ;
    - u_alu/g24 NAND2x1_ASAP7_75t_L + PLACED ( 28998 14850 ) FS ;
    - u_alu/g25 AO32x1_ASAP7_75t_L + PLACED ( 33480 14850 ) FS ;
    - u_alu/g26 SDFHx1_ASAP7_75t_L + PLACED ( 37962 14850 ) FN ;
    - u_alu/g27 INVx1_ASAP7_75t_L + PLACED ( 1998 21600 ) N ;
    - u_alu/g28 OAI22x1_ASAP7_75t_L + PLACED ( 6480 21600 ) N ;
    - u_alu/g29 BUFx2_ASAP7_75t_L + PLACED ( 10962 21600 ) N ;
    - u_alu/g30 NAND2x1_ASAP7_75t_L + PLACED ( 15498 21600 ) N ;
    - u_alu/g31 AO32x1_ASAP7_75t_L + PLACED ( 19980 21600 ) N ;
    - u_alu/g32 SDFHx1_ASAP7_75t_L + PLACED ( 24462 21600 ) N ;
    - u_alu/g33 INVx1_ASAP7_75t_L + PLACED ( 28998 21600 ) N ;
    - u_alu/g34 OAI22x1_ASAP7_75t_L + PLACED ( 33480 21600 ) N ;
    - u_alu/g35 BUFx2_ASAP7_75t_L + PLACED ( 37962 21600 ) S ;
    - u_alu/g36 NAND2x1_ASAP7_75t_L + PLACED ( 1998 28350 ) FS ;
    - u_alu/g37 AO32x1_ASAP7_75t_L + PLACED ( 6480 28350 ) FS ;
    - u_alu/g38 SDFHx1_ASAP7_75t_L + PLACED ( 10962 28350 ) FS ;
    - u_alu/g39 INVx1_ASAP7_75t_L + PLACED ( 15498 28350 ) FS ;
    - u_alu/g40 OAI22x1_ASAP7_75t_L + PLACED ( 19980 28350 ) FS ;
    - u_alu/g41 BUFx2_ASAP7_75t_L + PLACED ( 24462 28350 ) FS ;
    - u_alu/g42 NAND2x1_ASAP7_75t_L + PLACED ( 28998 28350 ) FS ;
    - u_alu/g43 AO32x1_ASAP7_75t_L + PLACED ( 33480 28350 ) FS ;
    - u_alu/g44 SDFHx1_ASAP7_75t_L + PLACED ( 37962 28350 ) FN ;
    - u_alu/tie_hi TIEHIx1_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - u_ram fakeram7_64x256 + FIXED ( 16200 12150 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_L + FIXED ( 0 2700 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_L + FIXED ( 0 5400 ) N ;
    - TAP_30 TAPCELL_ASAP7_75t_L + FIXED ( 0 8100 ) N ;
    - TAP_40 TAPCELL_ASAP7_75t_L + FIXED ( 0 10800 ) N ;
    - TAP_50 TAPCELL_ASAP7_75t_L + FIXED ( 0 13500 ) N ;
    - TAP_60 TAPCELL_ASAP7_75t_L + FIXED ( 0 16200 ) N ;
    - TAP_70 TAPCELL_ASAP7_75t_L + FIXED ( 0 18900 ) N ;
    - TAP_80 TAPCELL_ASAP7_75t_L + FIXED ( 0 21600 ) N ;
    - TAP_90 TAPCELL_ASAP7_75t_L + FIXED ( 0 24300 ) N ;
    - TAP_100 TAPCELL_ASAP7_75t_L + FIXED ( 0 27000 ) N ;
    - TAP_110 TAPCELL_ASAP7_75t_L + FIXED ( 0 29700 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 39690 29700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 39798 29700 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 39906 29700 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 40014 29700 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + PLACED ( 39690 29160 ) N ;
    - spare_g000_inv_1 INVx1_ASAP7_75t_L + PLACED ( 6966 7290 ) FS ;
    - spare_g000_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 7128 7290 ) FS ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 7398 7290 ) FS ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 7722 7290 ) FS ;
    - spare_g000_and2_1 AND2x2_ASAP7_75t_L + PLACED ( 8046 7290 ) FS ;
    - spare_g000_or2_1 OR2x2_ASAP7_75t_L + PLACED ( 8370 7290 ) FS ;
    - spare_g000_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 8694 7290 ) FS ;
    - spare_g000_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 9234 7290 ) FS ;
    - spare_g000_ao22_1 AO22x1_ASAP7_75t_L + PLACED ( 9774 7290 ) FS ;
    - spare_g000_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 7290 ) FS ;
    - spare_g000_tie_1 TIEHIx1_ASAP7_75t_L + PLACED ( 11340 7290 ) FS ;
    - spare_g000_tie_2 TIELOx1_ASAP7_75t_L + PLACED ( 11502 7290 ) FS ;
    - spare_g002_inv_1 INVx1_ASAP7_75t_L + PLACED ( 6966 22410 ) FS ;
    - spare_g002_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 7128 22410 ) FS ;
    - spare_g002_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 7398 22410 ) FS ;
    - spare_g002_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 7722 22410 ) FS ;
    - spare_g002_and2_1 AND2x2_ASAP7_75t_L + PLACED ( 8046 22410 ) FS ;
    - spare_g002_or2_1 OR2x2_ASAP7_75t_L + PLACED ( 8370 22410 ) FS ;
    - spare_g002_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 8694 22410 ) FS ;
    - spare_g002_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 9234 22410 ) FS ;
    - spare_g002_ao22_1 AO22x1_ASAP7_75t_L + PLACED ( 9774 22410 ) FS ;
    - spare_g002_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 22410 ) FS ;
    - spare_g002_tie_1 TIEHIx1_ASAP7_75t_L + PLACED ( 11340 22410 ) FS ;
    - spare_g002_tie_2 TIELOx1_ASAP7_75t_L + PLACED ( 11502 22410 ) FS ;
END COMPONENTS
END DESIGN
