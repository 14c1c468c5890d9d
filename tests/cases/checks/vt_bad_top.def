# Bad top for the threshold and utilization check: 200 of its 250 cells are SLVT, four SRAMs
# stand on a core of 162 x 108 um, and the lanes (the bad scan lane) hold no banks.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 108000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 60210 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 60750 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 61020 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 61290 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 61560 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 61830 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 62100 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 62370 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 62910 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 63180 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 63450 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 63720 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 63990 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 64260 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 64530 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 65070 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 65340 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 65610 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 65880 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 66150 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 66420 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 66690 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 67230 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 67500 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 67770 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 68040 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 68310 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 68580 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 68850 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 69390 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 69660 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 69930 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 70470 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 70740 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 71010 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 71550 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 71820 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 72090 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72360 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 72630 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 72900 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73170 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 73710 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 73980 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74250 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 74520 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 74790 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75060 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75330 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 75870 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 76140 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 76410 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 76680 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 76950 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 77220 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 77490 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 77760 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 78030 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 78300 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 78570 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 78840 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 79110 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 79380 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 79650 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 79920 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 80190 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 80460 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 80730 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 81270 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 81540 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 81810 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 82350 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 82620 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 82890 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 83160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 83430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 83700 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 83970 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84240 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 84510 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 84780 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85050 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85320 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85590 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 85860 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 86670 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 86940 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87210 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 87480 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 87750 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 88020 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 88290 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 88560 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 88830 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 89100 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 89370 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 89640 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 89910 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 90180 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 90450 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 90990 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 91260 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 91530 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 91800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 92070 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 92340 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 92610 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 92880 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 93150 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 93420 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 93690 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 93960 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 94230 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 94500 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 94770 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95040 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 95310 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 95580 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 95850 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96120 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 96390 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 96660 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 96930 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 97470 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 97740 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 98010 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 98280 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 98550 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 98820 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 99090 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99360 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 99630 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 99900 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 0 100170 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 0 100440 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 0 100710 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 0 100980 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 101250 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 101520 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 0 101790 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 0 102060 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 0 102330 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 0 102600 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 0 102870 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 0 103140 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 103410 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 0 103680 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 0 103950 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 0 104220 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 0 104490 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 0 104760 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 0 105030 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 0 105300 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 105570 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 0 105840 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 0 106110 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 0 106380 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 0 106650 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 0 106920 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 0 107190 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 0 107460 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 107730 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 258 ;
    - u_lane0 vpu_lane + FIXED ( 2000 2000 ) N ;
    - u_lane1 vpu_lane + FIXED ( 32000 2000 ) N ;
    - u_lane2 vpu_lane + FIXED ( 62000 2000 ) N ;
    - u_lane3 vpu_lane + FIXED ( 92000 2000 ) N ;
    - u_ram0 fakeram7_64x256 + FIXED ( 2000 60000 ) N ;
    - u_ram1 fakeram7_64x256 + FIXED ( 42000 60000 ) N ;
    - u_ram2 fakeram7_64x256 + FIXED ( 82000 60000 ) N ;
    - u_ram3 fakeram7_64x256 + FIXED ( 122000 60000 ) N ;
    - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 200 30240 ) N ;
    - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 416 30240 ) N ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 632 30240 ) N ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 848 30240 ) N ;
    - inverter4 INVx1_ASAP7_75t_SL + PLACED ( 1064 30240 ) N ;
    - inverter5 INVx1_ASAP7_75t_SL + PLACED ( 1280 30240 ) N ;
    - inverter6 INVx1_ASAP7_75t_SL + PLACED ( 1496 30240 ) N ;
    - inverter7 INVx1_ASAP7_75t_SL + PLACED ( 1712 30240 ) N ;
    - inverter8 INVx1_ASAP7_75t_SL + PLACED ( 1928 30240 ) N ;
    - inverter9 INVx1_ASAP7_75t_SL + PLACED ( 2144 30240 ) N ;
    - inverter10 INVx1_ASAP7_75t_SL + PLACED ( 2360 30240 ) N ;
    - inverter11 INVx1_ASAP7_75t_SL + PLACED ( 2576 30240 ) N ;
    - inverter12 INVx1_ASAP7_75t_SL + PLACED ( 2792 30240 ) N ;
    - inverter13 INVx1_ASAP7_75t_SL + PLACED ( 3008 30240 ) N ;
    - inverter14 INVx1_ASAP7_75t_SL + PLACED ( 3224 30240 ) N ;
    - inverter15 INVx1_ASAP7_75t_SL + PLACED ( 3440 30240 ) N ;
    - inverter16 INVx1_ASAP7_75t_SL + PLACED ( 3656 30240 ) N ;
    - inverter17 INVx1_ASAP7_75t_SL + PLACED ( 3872 30240 ) N ;
    - inverter18 INVx1_ASAP7_75t_SL + PLACED ( 4088 30240 ) N ;
    - inverter19 INVx1_ASAP7_75t_SL + PLACED ( 4304 30240 ) N ;
    - inverter20 INVx1_ASAP7_75t_SL + PLACED ( 4520 30240 ) N ;
    - inverter21 INVx1_ASAP7_75t_SL + PLACED ( 4736 30240 ) N ;
    - inverter22 INVx1_ASAP7_75t_SL + PLACED ( 4952 30240 ) N ;
    - inverter23 INVx1_ASAP7_75t_SL + PLACED ( 5168 30240 ) N ;
    - inverter24 INVx1_ASAP7_75t_SL + PLACED ( 5384 30240 ) N ;
    - inverter25 INVx1_ASAP7_75t_SL + PLACED ( 5600 30240 ) N ;
    - inverter26 INVx1_ASAP7_75t_SL + PLACED ( 5816 30240 ) N ;
    - inverter27 INVx1_ASAP7_75t_SL + PLACED ( 6032 30240 ) N ;
    - inverter28 INVx1_ASAP7_75t_SL + PLACED ( 6248 30240 ) N ;
    - inverter29 INVx1_ASAP7_75t_SL + PLACED ( 6464 30240 ) N ;
    - inverter30 INVx1_ASAP7_75t_SL + PLACED ( 6680 30240 ) N ;
    - inverter31 INVx1_ASAP7_75t_SL + PLACED ( 6896 30240 ) N ;
    - inverter32 INVx1_ASAP7_75t_SL + PLACED ( 7112 30240 ) N ;
    - inverter33 INVx1_ASAP7_75t_SL + PLACED ( 7328 30240 ) N ;
    - inverter34 INVx1_ASAP7_75t_SL + PLACED ( 7544 30240 ) N ;
    - inverter35 INVx1_ASAP7_75t_SL + PLACED ( 7760 30240 ) N ;
    - inverter36 INVx1_ASAP7_75t_SL + PLACED ( 7976 30240 ) N ;
    - inverter37 INVx1_ASAP7_75t_SL + PLACED ( 8192 30240 ) N ;
    - inverter38 INVx1_ASAP7_75t_SL + PLACED ( 8408 30240 ) N ;
    - inverter39 INVx1_ASAP7_75t_SL + PLACED ( 8623 30240 ) N ;
    - inverter40 INVx1_ASAP7_75t_SL + PLACED ( 8840 30240 ) N ;
    - inverter41 INVx1_ASAP7_75t_SL + PLACED ( 9056 30240 ) N ;
    - inverter42 INVx1_ASAP7_75t_SL + PLACED ( 9271 30240 ) N ;
    - inverter43 INVx1_ASAP7_75t_SL + PLACED ( 9488 30240 ) N ;
    - inverter44 INVx1_ASAP7_75t_SL + PLACED ( 9703 30240 ) N ;
    - inverter45 INVx1_ASAP7_75t_SL + PLACED ( 9920 30240 ) N ;
    - inverter46 INVx1_ASAP7_75t_SL + PLACED ( 10136 30240 ) N ;
    - inverter47 INVx1_ASAP7_75t_SL + PLACED ( 10351 30240 ) N ;
    - inverter48 INVx1_ASAP7_75t_SL + PLACED ( 10568 30240 ) N ;
    - inverter49 INVx1_ASAP7_75t_SL + PLACED ( 10783 30240 ) N ;
    - inverter50 INVx1_ASAP7_75t_SL + PLACED ( 11000 30240 ) N ;
    - inverter51 INVx1_ASAP7_75t_SL + PLACED ( 11216 30240 ) N ;
    - inverter52 INVx1_ASAP7_75t_SL + PLACED ( 11431 30240 ) N ;
    - inverter53 INVx1_ASAP7_75t_SL + PLACED ( 11648 30240 ) N ;
    - inverter54 INVx1_ASAP7_75t_SL + PLACED ( 11863 30240 ) N ;
    - inverter55 INVx1_ASAP7_75t_SL + PLACED ( 12079 30240 ) N ;
    - inverter56 INVx1_ASAP7_75t_SL + PLACED ( 12296 30240 ) N ;
    - inverter57 INVx1_ASAP7_75t_SL + PLACED ( 12511 30240 ) N ;
    - inverter58 INVx1_ASAP7_75t_SL + PLACED ( 12728 30240 ) N ;
    - inverter59 INVx1_ASAP7_75t_SL + PLACED ( 12943 30240 ) N ;
    - inverter60 INVx1_ASAP7_75t_SL + PLACED ( 13159 30240 ) N ;
    - inverter61 INVx1_ASAP7_75t_SL + PLACED ( 13376 30240 ) N ;
    - inverter62 INVx1_ASAP7_75t_SL + PLACED ( 13591 30240 ) N ;
    - inverter63 INVx1_ASAP7_75t_SL + PLACED ( 13808 30240 ) N ;
    - inverter64 INVx1_ASAP7_75t_SL + PLACED ( 14024 30240 ) N ;
    - inverter65 INVx1_ASAP7_75t_SL + PLACED ( 14239 30240 ) N ;
    - inverter66 INVx1_ASAP7_75t_SL + PLACED ( 14456 30240 ) N ;
    - inverter67 INVx1_ASAP7_75t_SL + PLACED ( 14671 30240 ) N ;
    - inverter68 INVx1_ASAP7_75t_SL + PLACED ( 14888 30240 ) N ;
    - inverter69 INVx1_ASAP7_75t_SL + PLACED ( 15104 30240 ) N ;
    - inverter70 INVx1_ASAP7_75t_SL + PLACED ( 15319 30240 ) N ;
    - inverter71 INVx1_ASAP7_75t_SL + PLACED ( 15536 30240 ) N ;
    - inverter72 INVx1_ASAP7_75t_SL + PLACED ( 15751 30240 ) N ;
    - inverter73 INVx1_ASAP7_75t_SL + PLACED ( 15968 30240 ) N ;
    - inverter74 INVx1_ASAP7_75t_SL + PLACED ( 16184 30240 ) N ;
    - inverter75 INVx1_ASAP7_75t_SL + PLACED ( 16400 30240 ) N ;
    - inverter76 INVx1_ASAP7_75t_SL + PLACED ( 16616 30240 ) N ;
    - inverter77 INVx1_ASAP7_75t_SL + PLACED ( 16832 30240 ) N ;
    - inverter78 INVx1_ASAP7_75t_SL + PLACED ( 17048 30240 ) N ;
    - inverter79 INVx1_ASAP7_75t_SL + PLACED ( 17264 30240 ) N ;
    - inverter80 INVx1_ASAP7_75t_SL + PLACED ( 17480 30240 ) N ;
    - inverter81 INVx1_ASAP7_75t_SL + PLACED ( 17695 30240 ) N ;
    - inverter82 INVx1_ASAP7_75t_SL + PLACED ( 17912 30240 ) N ;
    - inverter83 INVx1_ASAP7_75t_SL + PLACED ( 18128 30240 ) N ;
    - inverter84 INVx1_ASAP7_75t_SL + PLACED ( 18343 30240 ) N ;
    - inverter85 INVx1_ASAP7_75t_SL + PLACED ( 18560 30240 ) N ;
    - inverter86 INVx1_ASAP7_75t_SL + PLACED ( 18776 30240 ) N ;
    - inverter87 INVx1_ASAP7_75t_SL + PLACED ( 18991 30240 ) N ;
    - inverter88 INVx1_ASAP7_75t_SL + PLACED ( 19208 30240 ) N ;
    - inverter89 INVx1_ASAP7_75t_SL + PLACED ( 19424 30240 ) N ;
    - inverter90 INVx1_ASAP7_75t_SL + PLACED ( 19640 30240 ) N ;
    - inverter91 INVx1_ASAP7_75t_SL + PLACED ( 19855 30240 ) N ;
    - inverter92 INVx1_ASAP7_75t_SL + PLACED ( 20072 30240 ) N ;
    - inverter93 INVx1_ASAP7_75t_SL + PLACED ( 20288 30240 ) N ;
    - inverter94 INVx1_ASAP7_75t_SL + PLACED ( 20503 30240 ) N ;
    - inverter95 INVx1_ASAP7_75t_SL + PLACED ( 20720 30240 ) N ;
    - inverter96 INVx1_ASAP7_75t_SL + PLACED ( 20936 30240 ) N ;
    - inverter97 INVx1_ASAP7_75t_SL + PLACED ( 21151 30240 ) N ;
    - inverter98 INVx1_ASAP7_75t_SL + PLACED ( 21368 30240 ) N ;
    - inverter99 INVx1_ASAP7_75t_SL + PLACED ( 21584 30240 ) N ;
    - inverter100 INVx1_ASAP7_75t_SL + PLACED ( 21800 30240 ) N ;
    - inverter101 INVx1_ASAP7_75t_SL + PLACED ( 22016 30240 ) N ;
    - inverter102 INVx1_ASAP7_75t_SL + PLACED ( 22232 30240 ) N ;
    - inverter103 INVx1_ASAP7_75t_SL + PLACED ( 22448 30240 ) N ;
    - inverter104 INVx1_ASAP7_75t_SL + PLACED ( 22663 30240 ) N ;
    - inverter105 INVx1_ASAP7_75t_SL + PLACED ( 22880 30240 ) N ;
    - inverter106 INVx1_ASAP7_75t_SL + PLACED ( 23096 30240 ) N ;
    - inverter107 INVx1_ASAP7_75t_SL + PLACED ( 23311 30240 ) N ;
    - inverter108 INVx1_ASAP7_75t_SL + PLACED ( 23528 30240 ) N ;
    - inverter109 INVx1_ASAP7_75t_SL + PLACED ( 23744 30240 ) N ;
    - inverter110 INVx1_ASAP7_75t_SL + PLACED ( 23959 30240 ) N ;
    - inverter111 INVx1_ASAP7_75t_SL + PLACED ( 24176 30240 ) N ;
    - inverter112 INVx1_ASAP7_75t_SL + PLACED ( 24392 30240 ) N ;
    - inverter113 INVx1_ASAP7_75t_SL + PLACED ( 24608 30240 ) N ;
    - inverter114 INVx1_ASAP7_75t_SL + PLACED ( 24823 30240 ) N ;
    - inverter115 INVx1_ASAP7_75t_SL + PLACED ( 25040 30240 ) N ;
    - inverter116 INVx1_ASAP7_75t_SL + PLACED ( 25256 30240 ) N ;
    - inverter117 INVx1_ASAP7_75t_SL + PLACED ( 25471 30240 ) N ;
    - inverter118 INVx1_ASAP7_75t_SL + PLACED ( 25688 30240 ) N ;
    - inverter119 INVx1_ASAP7_75t_SL + PLACED ( 25904 30240 ) N ;
    - inverter120 INVx1_ASAP7_75t_SL + PLACED ( 26119 30240 ) N ;
    - inverter121 INVx1_ASAP7_75t_SL + PLACED ( 26336 30240 ) N ;
    - inverter122 INVx1_ASAP7_75t_SL + PLACED ( 26552 30240 ) N ;
    - inverter123 INVx1_ASAP7_75t_SL + PLACED ( 26768 30240 ) N ;
    - inverter124 INVx1_ASAP7_75t_SL + PLACED ( 26984 30240 ) N ;
    - inverter125 INVx1_ASAP7_75t_SL + PLACED ( 27200 30240 ) N ;
    - inverter126 INVx1_ASAP7_75t_SL + PLACED ( 27416 30240 ) N ;
    - inverter127 INVx1_ASAP7_75t_SL + PLACED ( 27631 30240 ) N ;
    - inverter128 INVx1_ASAP7_75t_SL + PLACED ( 27848 30240 ) N ;
    - inverter129 INVx1_ASAP7_75t_SL + PLACED ( 28064 30240 ) N ;
    - inverter130 INVx1_ASAP7_75t_SL + PLACED ( 28279 30240 ) N ;
    - inverter131 INVx1_ASAP7_75t_SL + PLACED ( 28496 30240 ) N ;
    - inverter132 INVx1_ASAP7_75t_SL + PLACED ( 28712 30240 ) N ;
    - inverter133 INVx1_ASAP7_75t_SL + PLACED ( 28927 30240 ) N ;
    - inverter134 INVx1_ASAP7_75t_SL + PLACED ( 29144 30240 ) N ;
    - inverter135 INVx1_ASAP7_75t_SL + PLACED ( 29360 30240 ) N ;
    - inverter136 INVx1_ASAP7_75t_SL + PLACED ( 29576 30240 ) N ;
    - inverter137 INVx1_ASAP7_75t_SL + PLACED ( 29791 30240 ) N ;
    - inverter138 INVx1_ASAP7_75t_SL + PLACED ( 30008 30240 ) N ;
    - inverter139 INVx1_ASAP7_75t_SL + PLACED ( 30224 30240 ) N ;
    - inverter140 INVx1_ASAP7_75t_SL + PLACED ( 30439 30240 ) N ;
    - inverter141 INVx1_ASAP7_75t_SL + PLACED ( 30656 30240 ) N ;
    - inverter142 INVx1_ASAP7_75t_SL + PLACED ( 30872 30240 ) N ;
    - inverter143 INVx1_ASAP7_75t_SL + PLACED ( 31087 30240 ) N ;
    - inverter144 INVx1_ASAP7_75t_SL + PLACED ( 31304 30240 ) N ;
    - inverter145 INVx1_ASAP7_75t_SL + PLACED ( 31520 30240 ) N ;
    - inverter146 INVx1_ASAP7_75t_SL + PLACED ( 31736 30240 ) N ;
    - inverter147 INVx1_ASAP7_75t_SL + PLACED ( 31952 30240 ) N ;
    - inverter148 INVx1_ASAP7_75t_SL + PLACED ( 32168 30240 ) N ;
    - inverter149 INVx1_ASAP7_75t_SL + PLACED ( 32384 30240 ) N ;
    - inverter150 INVx1_ASAP7_75t_SL + PLACED ( 32600 30240 ) N ;
    - inverter151 INVx1_ASAP7_75t_SL + PLACED ( 32816 30240 ) N ;
    - inverter152 INVx1_ASAP7_75t_SL + PLACED ( 33032 30240 ) N ;
    - inverter153 INVx1_ASAP7_75t_SL + PLACED ( 33248 30240 ) N ;
    - inverter154 INVx1_ASAP7_75t_SL + PLACED ( 33464 30240 ) N ;
    - inverter155 INVx1_ASAP7_75t_SL + PLACED ( 33680 30240 ) N ;
    - inverter156 INVx1_ASAP7_75t_SL + PLACED ( 33896 30240 ) N ;
    - inverter157 INVx1_ASAP7_75t_SL + PLACED ( 34112 30240 ) N ;
    - inverter158 INVx1_ASAP7_75t_SL + PLACED ( 34328 30240 ) N ;
    - inverter159 INVx1_ASAP7_75t_SL + PLACED ( 34544 30240 ) N ;
    - inverter160 INVx1_ASAP7_75t_SL + PLACED ( 34760 30240 ) N ;
    - inverter161 INVx1_ASAP7_75t_SL + PLACED ( 34976 30240 ) N ;
    - inverter162 INVx1_ASAP7_75t_SL + PLACED ( 35192 30240 ) N ;
    - inverter163 INVx1_ASAP7_75t_SL + PLACED ( 35408 30240 ) N ;
    - inverter164 INVx1_ASAP7_75t_SL + PLACED ( 35624 30240 ) N ;
    - inverter165 INVx1_ASAP7_75t_SL + PLACED ( 35840 30240 ) N ;
    - inverter166 INVx1_ASAP7_75t_SL + PLACED ( 36056 30240 ) N ;
    - inverter167 INVx1_ASAP7_75t_SL + PLACED ( 36272 30240 ) N ;
    - inverter168 INVx1_ASAP7_75t_SL + PLACED ( 36488 30240 ) N ;
    - inverter169 INVx1_ASAP7_75t_SL + PLACED ( 36704 30240 ) N ;
    - inverter170 INVx1_ASAP7_75t_SL + PLACED ( 36920 30240 ) N ;
    - inverter171 INVx1_ASAP7_75t_SL + PLACED ( 37136 30240 ) N ;
    - inverter172 INVx1_ASAP7_75t_SL + PLACED ( 37352 30240 ) N ;
    - inverter173 INVx1_ASAP7_75t_SL + PLACED ( 37568 30240 ) N ;
    - inverter174 INVx1_ASAP7_75t_SL + PLACED ( 37784 30240 ) N ;
    - inverter175 INVx1_ASAP7_75t_SL + PLACED ( 38000 30240 ) N ;
    - inverter176 INVx1_ASAP7_75t_SL + PLACED ( 38216 30240 ) N ;
    - inverter177 INVx1_ASAP7_75t_SL + PLACED ( 38432 30240 ) N ;
    - inverter178 INVx1_ASAP7_75t_SL + PLACED ( 38648 30240 ) N ;
    - inverter179 INVx1_ASAP7_75t_SL + PLACED ( 38864 30240 ) N ;
    - inverter180 INVx1_ASAP7_75t_SL + PLACED ( 39080 30240 ) N ;
    - inverter181 INVx1_ASAP7_75t_SL + PLACED ( 39296 30240 ) N ;
    - inverter182 INVx1_ASAP7_75t_SL + PLACED ( 39512 30240 ) N ;
    - inverter183 INVx1_ASAP7_75t_SL + PLACED ( 39728 30240 ) N ;
    - inverter184 INVx1_ASAP7_75t_SL + PLACED ( 39944 30240 ) N ;
    - inverter185 INVx1_ASAP7_75t_SL + PLACED ( 40160 30240 ) N ;
    - inverter186 INVx1_ASAP7_75t_SL + PLACED ( 40376 30240 ) N ;
    - inverter187 INVx1_ASAP7_75t_SL + PLACED ( 40592 30240 ) N ;
    - inverter188 INVx1_ASAP7_75t_SL + PLACED ( 40808 30240 ) N ;
    - inverter189 INVx1_ASAP7_75t_SL + PLACED ( 41024 30240 ) N ;
    - inverter190 INVx1_ASAP7_75t_SL + PLACED ( 41240 30240 ) N ;
    - inverter191 INVx1_ASAP7_75t_SL + PLACED ( 41456 30240 ) N ;
    - inverter192 INVx1_ASAP7_75t_SL + PLACED ( 41672 30240 ) N ;
    - inverter193 INVx1_ASAP7_75t_SL + PLACED ( 41888 30240 ) N ;
    - inverter194 INVx1_ASAP7_75t_SL + PLACED ( 42104 30240 ) N ;
    - inverter195 INVx1_ASAP7_75t_SL + PLACED ( 42320 30240 ) N ;
    - inverter196 INVx1_ASAP7_75t_SL + PLACED ( 42536 30240 ) N ;
    - inverter197 INVx1_ASAP7_75t_SL + PLACED ( 42752 30240 ) N ;
    - inverter198 INVx1_ASAP7_75t_SL + PLACED ( 42968 30240 ) N ;
    - inverter199 INVx1_ASAP7_75t_SL + PLACED ( 43184 30240 ) N ;
    - inverter200 INVx1_ASAP7_75t_R + PLACED ( 43400 30240 ) N ;
    - inverter201 INVx1_ASAP7_75t_R + PLACED ( 43616 30240 ) N ;
    - inverter202 INVx1_ASAP7_75t_R + PLACED ( 43832 30240 ) N ;
    - inverter203 INVx1_ASAP7_75t_R + PLACED ( 44048 30240 ) N ;
    - inverter204 INVx1_ASAP7_75t_R + PLACED ( 44264 30240 ) N ;
    - inverter205 INVx1_ASAP7_75t_R + PLACED ( 44480 30240 ) N ;
    - inverter206 INVx1_ASAP7_75t_R + PLACED ( 44696 30240 ) N ;
    - inverter207 INVx1_ASAP7_75t_R + PLACED ( 44912 30240 ) N ;
    - inverter208 INVx1_ASAP7_75t_R + PLACED ( 45128 30240 ) N ;
    - inverter209 INVx1_ASAP7_75t_R + PLACED ( 45344 30240 ) N ;
    - inverter210 INVx1_ASAP7_75t_R + PLACED ( 45560 30240 ) N ;
    - inverter211 INVx1_ASAP7_75t_R + PLACED ( 45776 30240 ) N ;
    - inverter212 INVx1_ASAP7_75t_R + PLACED ( 45992 30240 ) N ;
    - inverter213 INVx1_ASAP7_75t_R + PLACED ( 46208 30240 ) N ;
    - inverter214 INVx1_ASAP7_75t_R + PLACED ( 46424 30240 ) N ;
    - inverter215 INVx1_ASAP7_75t_R + PLACED ( 46640 30240 ) N ;
    - inverter216 INVx1_ASAP7_75t_R + PLACED ( 46856 30240 ) N ;
    - inverter217 INVx1_ASAP7_75t_R + PLACED ( 47072 30240 ) N ;
    - inverter218 INVx1_ASAP7_75t_R + PLACED ( 47288 30240 ) N ;
    - inverter219 INVx1_ASAP7_75t_R + PLACED ( 47504 30240 ) N ;
    - inverter220 INVx1_ASAP7_75t_R + PLACED ( 47720 30240 ) N ;
    - inverter221 INVx1_ASAP7_75t_R + PLACED ( 47936 30240 ) N ;
    - inverter222 INVx1_ASAP7_75t_R + PLACED ( 48152 30240 ) N ;
    - inverter223 INVx1_ASAP7_75t_R + PLACED ( 48368 30240 ) N ;
    - inverter224 INVx1_ASAP7_75t_R + PLACED ( 48584 30240 ) N ;
    - inverter225 INVx1_ASAP7_75t_R + PLACED ( 48800 30240 ) N ;
    - inverter226 INVx1_ASAP7_75t_R + PLACED ( 49016 30240 ) N ;
    - inverter227 INVx1_ASAP7_75t_R + PLACED ( 49232 30240 ) N ;
    - inverter228 INVx1_ASAP7_75t_R + PLACED ( 49448 30240 ) N ;
    - inverter229 INVx1_ASAP7_75t_R + PLACED ( 49664 30240 ) N ;
    - inverter230 INVx1_ASAP7_75t_R + PLACED ( 49880 30240 ) N ;
    - inverter231 INVx1_ASAP7_75t_R + PLACED ( 50096 30240 ) N ;
    - inverter232 INVx1_ASAP7_75t_R + PLACED ( 50312 30240 ) N ;
    - inverter233 INVx1_ASAP7_75t_R + PLACED ( 50528 30240 ) N ;
    - inverter234 INVx1_ASAP7_75t_R + PLACED ( 50744 30240 ) N ;
    - inverter235 INVx1_ASAP7_75t_R + PLACED ( 50960 30240 ) N ;
    - inverter236 INVx1_ASAP7_75t_R + PLACED ( 51176 30240 ) N ;
    - inverter237 INVx1_ASAP7_75t_R + PLACED ( 51392 30240 ) N ;
    - inverter238 INVx1_ASAP7_75t_R + PLACED ( 51608 30240 ) N ;
    - inverter239 INVx1_ASAP7_75t_R + PLACED ( 51824 30240 ) N ;
    - inverter240 INVx1_ASAP7_75t_R + PLACED ( 52040 30240 ) N ;
    - inverter241 INVx1_ASAP7_75t_R + PLACED ( 52256 30240 ) N ;
    - inverter242 INVx1_ASAP7_75t_R + PLACED ( 52472 30240 ) N ;
    - inverter243 INVx1_ASAP7_75t_R + PLACED ( 52688 30240 ) N ;
    - inverter244 INVx1_ASAP7_75t_R + PLACED ( 52904 30240 ) N ;
    - inverter245 INVx1_ASAP7_75t_R + PLACED ( 53120 30240 ) N ;
    - inverter246 INVx1_ASAP7_75t_R + PLACED ( 53336 30240 ) N ;
    - inverter247 INVx1_ASAP7_75t_R + PLACED ( 53552 30240 ) N ;
    - inverter248 INVx1_ASAP7_75t_R + PLACED ( 53768 30240 ) N ;
    - inverter249 INVx1_ASAP7_75t_R + PLACED ( 53984 30240 ) N ;
END COMPONENTS
END DESIGN
