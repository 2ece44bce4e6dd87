VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN usage_case ;
UNITS DISTANCE MICRONS 1000 ;

PROPERTYDEFINITIONS
    COMPONENTPIN designRuleWidth REAL ;
    ROW rowSpacing REAL ;
END PROPERTYDEFINITIONS

DIEAREA ( 0 0 ) ( 62640 62640 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 FS DO 1120 BY 1 STEP 54 0 ;

TRACKS X 1080 DO 1140 STEP 54 LAYER M1 ;
TRACKS Y 1080 DO 228 STEP 270 LAYER M1 ;

VIAS 1 ;
    - VIA12 + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS

COMPONENTS 62 ;
    - spare_x0y0_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 5940 ) N ;
    - spare_x0y0_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6048 5940 ) N ;
    - spare_x0y0_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6264 5940 ) N ;
    - spare_x0y0_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 6210 ) FS ;
    - spare_x0y0_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 6102 6210 ) FS ;
    - spare_x0y1_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 31050 ) FS ;
    - spare_x0y1_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6048 31050 ) FS ;
    - spare_x0y1_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6264 31050 ) FS ;
    - spare_x0y1_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 31320 ) N ;
    - spare_x0y1_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 6102 31320 ) N ;
    - spare_x0y2_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 56160 ) N ;
    - spare_x0y2_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6048 56160 ) N ;
    - spare_x0y2_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 6264 56160 ) N ;
    - spare_x0y2_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 5832 56430 ) FS ;
    - spare_x0y2_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 6102 56430 ) FS ;
    - spare_x1y0_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 5940 ) N ;
    - spare_x1y0_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31050 5940 ) N ;
    - spare_x1y0_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31266 5940 ) N ;
    - spare_x1y0_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 6210 ) FS ;
    - spare_x1y0_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 31104 6210 ) FS ;
    - spare_x1y1_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 31050 ) FS ;
    - spare_x1y1_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31050 31050 ) FS ;
    - spare_x1y1_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31266 31050 ) FS ;
    - spare_x1y1_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 31320 ) N ;
    - spare_x1y1_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 31104 31320 ) N ;
    - spare_x1y2_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 56160 ) N ;
    - spare_x1y2_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31050 56160 ) N ;
    - spare_x1y2_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 31266 56160 ) N ;
    - spare_x1y2_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 30834 56430 ) FS ;
    - spare_x1y2_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 31104 56430 ) FS ;
    - spare_x2y0_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 5940 ) N ;
    - spare_x2y0_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56052 5940 ) N ;
    - spare_x2y0_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56268 5940 ) N ;
    - spare_x2y0_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 6210 ) FS ;
    - spare_x2y0_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 56106 6210 ) FS ;
    - spare_x2y1_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 31050 ) FS ;
    - spare_x2y1_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56052 31050 ) FS ;
    - spare_x2y1_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56268 31050 ) FS ;
    - spare_x2y1_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 31320 ) N ;
    - spare_x2y1_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 56106 31320 ) N ;
    - spare_x2y2_inv_0 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 56160 ) N ;
    - spare_x2y2_inv_1 INVx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56052 56160 ) N ;
    - spare_x2y2_nand2_0 NAND2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 56268 56160 ) N ;
    - spare_x2y2_buf_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 55836 56430 ) FS ;
    - spare_x2y2_tie_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 56106 56430 ) FS ;
    - u_ram ram_10x20 + FIXED ( 38880 35100 ) N ;
    - u_ctrl.state_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 12960 ) N ;
    - u_ctrl.state_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 12960 ) N ;
    - u_ctrl._041_ INVx1_ASAP7_75t_R + PLACED ( 15120 12960 ) N ;
    - u_ctrl._042_ INVx1_ASAP7_75t_R
      + PLACED ( 15282 13230 ) FS ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - FILLER_1_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1350 ) FS ;
    - u_ctrl._050_ INVx1_ASAP7_75t_R + PLACED ( 16200 12960 ) N ;
    - u_ctrl._051_ INVx1_ASAP7_75t_R + PLACED ( 18360 13230 ) FS ;
    - u_ctrl._052_ INVx1_ASAP7_75t_R + PLACED ( 20520 12960 ) N ;
    - u_ctrl._053_ INVx1_ASAP7_75t_R + PLACED ( 22680 13230 ) FS ;
    - u_ctrl._054_ INVx1_ASAP7_75t_R + PLACED ( 24840 12960 ) N ;
    - u_ctrl._055_ INVx1_ASAP7_75t_R + PLACED ( 27000 13230 ) FS ;
    - u_ctrl._056_ INVx1_ASAP7_75t_R + PLACED ( 29160 12960 ) N ;
    - u_ctrl._057_ INVx1_ASAP7_75t_R + PLACED ( 31320 13230 ) FS ;
END COMPONENTS

PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 31320 0 ) N ;
    - ctrl_in + NET ctrl_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 10800 0 ) N ;
    - ctrl_out + NET ctrl_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 20520 0 ) N ;
    - rev_out + NET rev_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 42120 0 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS

NETS 23 ;
    - clk ( PIN clk ) ( u_ram clk ) ( u_ctrl.state_q\[0\]$_DFF_P_ CLK )
      ( u_ctrl.state_q\[1\]$_DFF_P_ CLK ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - ctrl_in ( PIN ctrl_in ) ( u_ctrl._050_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[0\] ( u_ctrl._050_ Y ) ( u_ctrl._051_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[1\] ( u_ctrl._051_ Y ) ( u_ctrl._052_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[2\] ( u_ctrl._052_ Y ) ( u_ctrl._053_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[3\] ( u_ctrl._053_ Y ) ( u_ctrl._054_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[4\] ( u_ctrl._054_ Y ) ( u_ctrl._055_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[5\] ( u_ctrl._055_ Y ) ( u_ctrl._056_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[6\] ( u_ctrl._056_ Y ) ( u_ctrl._057_ A ) + USE SIGNAL ;
    - u_ctrl.delay\[7\] ( u_ctrl._057_ Y ) ( u_ctrl._041_ A ) + USE SIGNAL ;
    - u_ctrl.next ( u_ctrl._041_ Y ) ( u_ctrl.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_ctrl.state ( u_ctrl.state_q\[0\]$_DFF_P_ QN ) ( u_ctrl._042_ A ) ( u_ctrl.state_q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - rev_out ( u_ctrl.state_q\[1\]$_DFF_P_ QN ) ( PIN rev_out ) + USE SIGNAL ;
    - ctrl_out ( u_ctrl._042_ Y ) ( PIN ctrl_out ) + USE SIGNAL ;
    - spare_x0y0_low ( spare_x0y0_tie_lo L ) ( spare_x0y0_inv_0 A ) ( spare_x0y0_inv_1 A )
      ( spare_x0y0_nand2_0 A ) ( spare_x0y0_nand2_0 B ) ( spare_x0y0_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x0y1_low ( spare_x0y1_tie_lo L ) ( spare_x0y1_inv_0 A ) ( spare_x0y1_inv_1 A )
      ( spare_x0y1_nand2_0 A ) ( spare_x0y1_nand2_0 B ) ( spare_x0y1_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x0y2_low ( spare_x0y2_tie_lo L ) ( spare_x0y2_inv_0 A ) ( spare_x0y2_inv_1 A )
      ( spare_x0y2_nand2_0 A ) ( spare_x0y2_nand2_0 B ) ( spare_x0y2_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x1y0_low ( spare_x1y0_tie_lo L ) ( spare_x1y0_inv_0 A ) ( spare_x1y0_inv_1 A )
      ( spare_x1y0_nand2_0 A ) ( spare_x1y0_nand2_0 B ) ( spare_x1y0_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x1y1_low ( spare_x1y1_tie_lo L ) ( spare_x1y1_inv_0 A ) ( spare_x1y1_inv_1 A )
      ( spare_x1y1_nand2_0 A ) ( spare_x1y1_nand2_0 B ) ( spare_x1y1_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x1y2_low ( spare_x1y2_tie_lo L ) ( spare_x1y2_inv_0 A ) ( spare_x1y2_inv_1 A )
      ( spare_x1y2_nand2_0 A ) ( spare_x1y2_nand2_0 B ) ( spare_x1y2_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x2y0_low ( spare_x2y0_tie_lo L ) ( spare_x2y0_inv_0 A ) ( spare_x2y0_inv_1 A )
      ( spare_x2y0_nand2_0 A ) ( spare_x2y0_nand2_0 B ) ( spare_x2y0_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x2y1_low ( spare_x2y1_tie_lo L ) ( spare_x2y1_inv_0 A ) ( spare_x2y1_inv_1 A )
      ( spare_x2y1_nand2_0 A ) ( spare_x2y1_nand2_0 B ) ( spare_x2y1_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
    - spare_x2y2_low ( spare_x2y2_tie_lo L ) ( spare_x2y2_inv_0 A ) ( spare_x2y2_inv_1 A )
      ( spare_x2y2_nand2_0 A ) ( spare_x2y2_nand2_0 B ) ( spare_x2y2_buf_0 A ) + USE SIGNAL
      + ROUTED M2 ( 31320 1080 ) ( * 13230 )
      NEW M1 ( 12960 13230 ) VIA12 ;
END NETS

END DESIGN
