VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bhola_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224802 161730 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 54270 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 54540 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 54810 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 55080 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 55350 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 55620 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 57240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 2160 57780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 2160 58050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 58320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 2160 58590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 2160 58860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 2160 59130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 2160 59400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 2160 59670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 2160 59940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 2160 60210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 60480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 2160 60750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 2160 61020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 2160 61290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 2160 61560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 2160 61830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 2160 62100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 2160 62370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 62640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 2160 62910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 2160 63180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 2160 63450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 2160 63720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 2160 63990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 2160 64260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 2160 64530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 64800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 2160 65070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 2160 65340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 2160 65610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 2160 65880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 2160 66150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 2160 66420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 2160 66690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 66960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 2160 67230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 2160 67500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 2160 67770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 2160 68040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 2160 68310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 2160 68580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 2160 68850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 69120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 2160 69390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 2160 69660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 2160 69930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 2160 70200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 2160 70470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 2160 70740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 2160 71010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 71280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 2160 71550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 2160 71820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 2160 72090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2160 72360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 2160 72630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 2160 72900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 2160 73170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 73440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 2160 73710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 2160 73980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 2160 74250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 2160 74520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 2160 74790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 2160 75060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 2160 75330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 75600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 2160 75870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 2160 76140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 2160 76410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 2160 76680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 2160 76950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 2160 77220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 2160 77490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 77760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 2160 78030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 2160 78300 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 2160 78570 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 2160 78840 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 2160 79110 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 2160 79380 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 2160 79650 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 2160 80190 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 2160 80460 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 2160 80730 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 2160 81000 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 2160 81270 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 2160 81540 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 2160 81810 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 82080 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 2160 82350 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 82620 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 2160 82890 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 2160 83160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 2160 83430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 2160 83700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 2160 83970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 84240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 2160 84510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 2160 84780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 2160 85050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 2160 85320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 85590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 2160 85860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 2160 86130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 2160 86670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 2160 86940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 2160 87210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 2160 87480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 2160 87750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 2160 88020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 2160 88290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 88560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 2160 88830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 2160 89100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 2160 89370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 2160 89640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 2160 89910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 2160 90180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 2160 90450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2160 90720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 2160 90990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 2160 91260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 2160 91530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 2160 91800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 2160 92070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 2160 92340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 2160 92610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 2160 92880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 2160 93150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 2160 93420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 2160 93690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 2160 93960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 2160 94230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 2160 94500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 2160 94770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2160 95040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 2160 95310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 2160 95580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 2160 95850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 2160 96120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 2160 96390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2160 96660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 2160 96930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2160 97200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 2160 97740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 2160 98010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 2160 98280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 2160 98550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 2160 98820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 2160 99090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 2160 99360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 2160 99630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 2160 99900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 2160 100170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 2160 100440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 2160 100710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 2160 100980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 2160 101250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 2160 101520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 2160 102060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 2160 102330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 2160 102600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 2160 102870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 2160 103140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 2160 103410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 2160 103680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 2160 103950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 2160 104220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 2160 104490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 2160 104760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 2160 105030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 2160 105300 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 2160 105570 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 2160 105840 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 2160 106110 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 2160 106380 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 2160 106650 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 2160 106920 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 2160 107190 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 2160 107460 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 2160 107730 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2160 108000 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 2160 108270 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 2160 108540 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 2160 108810 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 2160 109080 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 2160 109350 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 2160 109620 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 2160 109890 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 2160 110160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 2160 110430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 2160 110700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 2160 110970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 2160 111240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 2160 111510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 2160 111780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 2160 112050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 2160 112320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 2160 112590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 2160 112860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 2160 113130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 2160 113400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 2160 113670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 2160 113940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 2160 114210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 2160 114480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 2160 114750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 2160 115020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 2160 115290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 2160 115560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 2160 115830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 2160 116100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 2160 116370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 2160 116640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 2160 116910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 2160 117180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 2160 117450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 2160 117720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 2160 117990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 2160 118260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 2160 118530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 2160 118800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 2160 119070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 2160 119340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 2160 119610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 2160 119880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 2160 120150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 2160 120420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 2160 120690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 2160 120960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 2160 121230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 2160 121500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 2160 121770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 2160 122040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 2160 122310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 2160 122580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 2160 122850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 2160 123120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 2160 123390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 2160 123660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 2160 123930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 2160 124200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 2160 124470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 2160 124740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 2160 125010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 2160 125280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 2160 125550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 2160 125820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 2160 126090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 2160 126360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 2160 126630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 2160 126900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 2160 127170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 2160 127440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 2160 127710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 2160 127980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 2160 128250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 2160 128520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 2160 128790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 2160 129060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 2160 129330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 2160 129600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 2160 129870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 2160 130140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 2160 130410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 2160 130680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 2160 130950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t 2160 131220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 2160 131490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 2160 131760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 2160 132030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 2160 132300 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 2160 132570 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t 2160 132840 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 2160 133110 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t 2160 133380 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 2160 133650 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 2160 133920 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t 2160 134190 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t 2160 134460 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 2160 134730 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 2160 135000 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 2160 135270 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t 2160 135540 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 2160 135810 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 2160 136080 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t 2160 136350 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t 2160 136620 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t 2160 136890 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 2160 137160 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t 2160 137430 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t 2160 137700 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t 2160 137970 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t 2160 138240 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_505 asap7sc7p5t 2160 138510 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_506 asap7sc7p5t 2160 138780 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t 2160 139050 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_508 asap7sc7p5t 2160 139320 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t 2160 139590 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t 2160 139860 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 2160 140130 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t 2160 140400 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_513 asap7sc7p5t 2160 140670 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t 2160 140940 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_515 asap7sc7p5t 2160 141210 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_516 asap7sc7p5t 2160 141480 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_517 asap7sc7p5t 2160 141750 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_518 asap7sc7p5t 2160 142020 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_519 asap7sc7p5t 2160 142290 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 2160 142560 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_521 asap7sc7p5t 2160 142830 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_522 asap7sc7p5t 2160 143100 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t 2160 143370 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t 2160 143640 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 2160 143910 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t 2160 144180 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_527 asap7sc7p5t 2160 144450 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t 2160 144720 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_529 asap7sc7p5t 2160 144990 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_530 asap7sc7p5t 2160 145260 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_531 asap7sc7p5t 2160 145530 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_532 asap7sc7p5t 2160 145800 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_533 asap7sc7p5t 2160 146070 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t 2160 146340 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t 2160 146610 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 2160 146880 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_537 asap7sc7p5t 2160 147150 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_538 asap7sc7p5t 2160 147420 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t 2160 147690 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_540 asap7sc7p5t 2160 147960 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_541 asap7sc7p5t 2160 148230 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t 2160 148500 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t 2160 148770 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t 2160 149040 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_545 asap7sc7p5t 2160 149310 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t 2160 149580 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_547 asap7sc7p5t 2160 149850 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t 2160 150120 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_549 asap7sc7p5t 2160 150390 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_550 asap7sc7p5t 2160 150660 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_551 asap7sc7p5t 2160 150930 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_552 asap7sc7p5t 2160 151200 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_553 asap7sc7p5t 2160 151470 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_554 asap7sc7p5t 2160 151740 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_555 asap7sc7p5t 2160 152010 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_556 asap7sc7p5t 2160 152280 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_557 asap7sc7p5t 2160 152550 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_558 asap7sc7p5t 2160 152820 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_559 asap7sc7p5t 2160 153090 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 2160 153360 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_561 asap7sc7p5t 2160 153630 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_562 asap7sc7p5t 2160 153900 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_563 asap7sc7p5t 2160 154170 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_564 asap7sc7p5t 2160 154440 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_565 asap7sc7p5t 2160 154710 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_566 asap7sc7p5t 2160 154980 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_567 asap7sc7p5t 2160 155250 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_568 asap7sc7p5t 2160 155520 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_569 asap7sc7p5t 2160 155790 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_570 asap7sc7p5t 2160 156060 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_571 asap7sc7p5t 2160 156330 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_572 asap7sc7p5t 2160 156600 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_573 asap7sc7p5t 2160 156870 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_574 asap7sc7p5t 2160 157140 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_576 asap7sc7p5t 2160 157680 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_577 asap7sc7p5t 2160 157950 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_578 asap7sc7p5t 2160 158220 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_579 asap7sc7p5t 2160 158490 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_580 asap7sc7p5t 2160 158760 N DO 4083 BY 1 STEP 54 0 ;
ROW ROW_581 asap7sc7p5t 2160 159030 FS DO 4083 BY 1 STEP 54 0 ;
ROW ROW_582 asap7sc7p5t 2160 159300 N DO 4083 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_corner_turn_mem.u_macro fakeram_256x128 + FIRM ( 16160 2160 ) N ;
    - u_epoch_bank\[0\].u_macro fakeram_256x128 + FIRM ( 32880 2160 ) FN ;
    - u_epoch_bank\[1\].u_macro fakeram_256x128 + FIRM ( 63600 2160 ) N ;
    - u_epoch_bank\[2\].u_macro fakeram_256x128 + FIRM ( 80320 2160 ) FN ;
    - u_epoch_bank\[3\].u_macro fakeram_256x128 + FIRM ( 111040 2160 ) S ;
    - u_epoch_bank\[4\].u_macro fakeram_256x128 + FIRM ( 127760 2160 ) FN ;
    - u_epoch_bank\[5\].u_macro fakeram_256x128 + FIRM ( 158480 2160 ) N ;
    - u_epoch_bank\[6\].u_macro fakeram_256x128 + FIRM ( 175200 2160 ) FN ;
    - u_epoch_bank\[7\].u_macro fakeram_256x128 + FIRM ( 205920 2160 ) N ;
    - u_code_mem.u_macro fakeram_256x64 + FIRM ( 2160 117570 ) FN ;
    - u_chain0.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 40014 119880 ) N ;
    - u_chain1.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 55026 119880 ) N ;
    - u_chain2.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 69984 119880 ) N ;
    - u_chain3.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 84996 119880 ) N ;
    - u_chain4.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 100008 119880 ) N ;
    - u_chain5.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 115020 119880 ) N ;
    - u_chain6.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 129978 119880 ) N ;
    - u_chain7.q_reg SDFHx1_ASAP7_75t_L + PLACED ( 144990 119880 ) N ;
    - u_core_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 59994 109890 ) N ;
    - u_apb_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 150012 109890 ) N ;
    - u_intruder BUFx24_ASAP7_75t_L + PLACED ( 15552 39960 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 40014 125280 ) N ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 41364 125280 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 42714 125280 ) N ;
END COMPONENTS
PINS 22 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 161730 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 33000 161730 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 36000 161730 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39000 161730 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42000 161730 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 45000 161730 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 48000 161730 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51000 161730 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 54000 161730 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 57000 161730 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 161730 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 63000 161730 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 66000 161730 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 69000 161730 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 72000 161730 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 75000 161730 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 78000 161730 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 81000 161730 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 84000 161730 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 100000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 224802 100000 ) N ;
    - res_data[5] + NET res_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 93000 161730 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( u_core_gate.u_icg CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_apb_gate.u_icg CLK ) + USE SIGNAL ;
    - core_gclk ( u_core_gate.u_icg GCLK ) ( u_chain0.q_reg CLK ) ( u_chain1.q_reg CLK ) ( u_chain2.q_reg CLK ) ( u_chain3.q_reg CLK ) ( u_chain4.q_reg CLK ) ( u_chain5.q_reg CLK ) ( u_chain6.q_reg CLK ) ( u_chain7.q_reg CLK ) + USE SIGNAL ;
    - apb_gclk ( u_apb_gate.u_icg GCLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain0.q_reg SE ) ( u_chain1.q_reg SE ) ( u_chain2.q_reg SE ) ( u_chain3.q_reg SE ) ( u_chain4.q_reg SE ) ( u_chain5.q_reg SE ) ( u_chain6.q_reg SE ) ( u_chain7.q_reg SE ) ( u_core_gate.u_icg SE ) ( u_apb_gate.u_icg SE ) ( spare_00_flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0.q_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0.q_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1.q_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1.q_reg QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2.q_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2.q_reg QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3.q_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3.q_reg QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4.q_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4.q_reg QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5.q_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5.q_reg QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6.q_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6.q_reg QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7.q_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7.q_reg QN ) + USE SIGNAL ;
    - spare_00_low ( spare_00_flop_0 CLK ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SE ) ( spare_00_flop_0 SI ) ( spare_00_flop_1 CLK ) ( spare_00_flop_1 D ) ( spare_00_flop_1 SI ) ( spare_00_tie_low L ) + USE SIGNAL ;
END NETS
END DESIGN
