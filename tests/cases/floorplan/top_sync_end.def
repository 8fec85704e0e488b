# Written by make_cases.py in this folder
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 68180 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 68450 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 68720 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 68990 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 69260 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 69530 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 69800 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 70070 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 70340 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 70610 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 70880 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 71150 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 71420 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 71690 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 71960 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 72230 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 72500 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 72770 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 73040 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 73310 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 73580 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 73850 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 74120 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 74390 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 74660 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 74930 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 75200 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 75470 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 75740 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 76010 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 76280 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 76550 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 76820 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 77090 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 77360 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 77630 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 77900 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 78170 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 78440 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 78710 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 78980 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 79250 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 79520 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 79790 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 80060 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 80330 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 80600 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 80870 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 81140 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 81410 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 81680 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 81950 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 82220 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 82490 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 82760 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 83030 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 83300 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 83570 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 83840 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 84110 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 84380 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 84650 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 84920 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 85190 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 85460 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 85730 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 86000 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 86270 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 86540 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 86810 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 87080 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 87350 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 87620 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 87890 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 88160 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 88430 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 88700 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 88970 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 89240 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 89510 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 89780 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 90050 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 90320 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 90590 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 90860 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 91130 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 91400 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 91670 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 91940 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 92210 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 92480 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 92750 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 93020 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 93290 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 93560 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 93830 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 94100 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 94370 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 94640 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 94910 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 95180 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 95450 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 95720 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 95990 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 96260 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 96530 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 96800 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 97070 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 97340 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 97610 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 97880 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 98150 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 98420 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 98690 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 98960 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 99230 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 99500 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 99770 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 100040 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 100310 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 100580 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 100850 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 101120 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 101390 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 101660 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 101930 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 102200 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 102470 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 102740 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 103010 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 103280 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 103550 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 103820 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 104090 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 104360 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 104630 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 104900 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 105170 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 105440 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 105710 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 105980 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 106250 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 106520 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 106790 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 107060 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 107330 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 107600 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 107870 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 108140 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 108410 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 108680 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 108950 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 109220 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 109490 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 109760 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 110030 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 110300 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 110570 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 110840 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 111110 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 111380 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 111650 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 111920 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 112190 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 112460 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 112730 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 113000 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 113270 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 113540 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 113810 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 114080 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 114350 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 114620 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 114890 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 115160 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 115430 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 115700 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 115970 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 116240 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 116510 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 116780 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 117050 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 117320 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 117590 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 117860 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 118130 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 118400 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 118670 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 118940 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 119210 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 119480 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 119750 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 120020 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 120290 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 120560 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 120830 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 121100 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 121370 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 121640 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 121910 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 122180 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 122450 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 122720 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 122990 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 123260 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 123530 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 123800 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 124070 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 124340 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 124610 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 124880 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 125150 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 125420 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 125690 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 125960 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 126230 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 126500 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 126770 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 127040 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 127310 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 127580 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 127850 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 128120 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 128390 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 128660 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 128930 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 129200 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 129470 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 129740 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 130010 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 130280 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 130550 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 130820 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 131090 N DO 8108 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 131360 N DO 8108 BY 1 STEP 54 0 ;
COMPONENTS 66 ;
    - gen_column\[0\].gen_tile\[0\].u_tile pfl_tile + FIXED ( 16420 131820 ) N ;
    - gen_column\[0\].gen_tile\[0\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 73580 ) N ;
    - gen_column\[0\].gen_tile\[0\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 30000 73580 ) N ;
    - u_drain.beat_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5000 70880 ) N ;
    - u_drain.beat_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 30000 70880 ) N ;
    - gen_column\[0\].gen_tile\[1\].u_tile pfl_tile + FIXED ( 16420 5000 ) FS ;
    - gen_column\[0\].gen_tile\[1\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 55000 73580 ) N ;
    - gen_column\[0\].gen_tile\[1\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 80000 73580 ) N ;
    - u_drain.beat_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 55000 70880 ) N ;
    - u_drain.beat_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 80000 70880 ) N ;
    - gen_column\[1\].gen_tile\[0\].u_tile pfl_tile + FIXED ( 120460 131820 ) N ;
    - gen_column\[1\].gen_tile\[0\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 105000 73580 ) N ;
    - gen_column\[1\].gen_tile\[0\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 130000 73580 ) N ;
    - u_drain.beat_q\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 105000 70880 ) N ;
    - u_drain.beat_q\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 130000 70880 ) N ;
    - gen_column\[1\].gen_tile\[1\].u_tile pfl_tile + FIXED ( 120460 5000 ) FS ;
    - gen_column\[1\].gen_tile\[1\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 155000 73580 ) N ;
    - gen_column\[1\].gen_tile\[1\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 180000 73580 ) N ;
    - u_drain.beat_q\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 155000 70880 ) N ;
    - u_drain.beat_q\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 180000 70880 ) N ;
    - gen_column\[2\].gen_tile\[0\].u_tile pfl_tile + FIXED ( 224500 131820 ) N ;
    - gen_column\[2\].gen_tile\[0\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 205000 73580 ) N ;
    - gen_column\[2\].gen_tile\[0\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 230000 73580 ) N ;
    - u_drain.beat_q\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 205000 70880 ) N ;
    - u_drain.beat_q\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 230000 70880 ) N ;
    - gen_column\[2\].gen_tile\[1\].u_tile pfl_tile + FIXED ( 224500 5000 ) FS ;
    - gen_column\[2\].gen_tile\[1\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 255000 73580 ) N ;
    - gen_column\[2\].gen_tile\[1\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 280000 73580 ) N ;
    - u_drain.beat_q\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 255000 70880 ) N ;
    - u_drain.beat_q\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 280000 70880 ) N ;
    - gen_column\[3\].gen_tile\[0\].u_tile pfl_tile + FIXED ( 328540 131820 ) N ;
    - gen_column\[3\].gen_tile\[0\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 305000 73580 ) N ;
    - gen_column\[3\].gen_tile\[0\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 330000 73580 ) N ;
    - u_drain.beat_q\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 305000 70880 ) N ;
    - u_drain.beat_q\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 330000 70880 ) N ;
    - gen_column\[3\].gen_tile\[1\].u_tile pfl_tile + FIXED ( 328540 5000 ) FS ;
    - gen_column\[3\].gen_tile\[1\].scan_entry_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 355000 73580 ) N ;
    - gen_column\[3\].gen_tile\[1\].scan_entry_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 380000 73580 ) N ;
    - u_drain.beat_q\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 355000 70880 ) N ;
    - u_drain.beat_q\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 380000 70880 ) N ;
    - u_sram_0_w fakeregfile_128x64 + FIXED ( 10000 83200 ) FN ;
    - u_sram_0_e fakeregfile_128x64 + FIXED ( 36360 83200 ) N ;
    - u_sram_1_w fakeregfile_128x64 + FIXED ( 45800 83200 ) FN ;
    - u_sram_1_e fakeregfile_128x64 + FIXED ( 72160 83200 ) N ;
    - u_sram_2_w fakeregfile_128x64 + FIXED ( 81600 83200 ) FN ;
    - u_sram_2_e fakeregfile_128x64 + FIXED ( 107960 83200 ) N ;
    - u_sram_3_w fakeregfile_128x64 + FIXED ( 117400 83200 ) FN ;
    - u_sram_3_e fakeregfile_128x64 + FIXED ( 143760 83200 ) N ;
    - u_sram_4_w fakeregfile_128x64 + FIXED ( 153200 83200 ) FN ;
    - u_sram_4_e fakeregfile_128x64 + FIXED ( 179560 83200 ) N ;
    - u_sram_5_w fakeregfile_128x64 + FIXED ( 189000 83200 ) FN ;
    - u_sram_5_e fakeregfile_128x64 + FIXED ( 215360 83200 ) N ;
    - u_sram_6_w fakeregfile_128x64 + FIXED ( 224800 83200 ) FN ;
    - u_sram_6_e fakeregfile_128x64 + FIXED ( 251160 83200 ) N ;
    - u_sram_7_w fakeregfile_128x64 + FIXED ( 260600 83200 ) FN ;
    - u_sram_7_e fakeregfile_128x64 + FIXED ( 286960 83200 ) N ;
    - u_sram_8_w fakeregfile_128x64 + FIXED ( 296400 83200 ) FN ;
    - u_sram_8_e fakeregfile_128x64 + FIXED ( 322760 83200 ) N ;
    - u_sram_9_w fakeregfile_128x64 + FIXED ( 332200 83200 ) FN ;
    - u_sram_9_e fakeregfile_128x64 + FIXED ( 358560 83200 ) N ;
    - u_sram_10_w fakeregfile_128x64 + FIXED ( 368000 83200 ) FN ;
    - u_sram_10_e fakeregfile_128x64 + FIXED ( 394360 83200 ) N ;
    - u_sram_11_w fakeregfile_128x64 + FIXED ( 403800 83200 ) FN ;
    - u_sram_11_e fakeregfile_128x64 + FIXED ( 430160 83200 ) N ;
    - u_apb.u_sync.stage2_reg SDFHx1_ASAP7_75t_R + PLACED ( 200000 129120 ) N ;
    - u_apb.u_sync.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 203000 129120 ) N ;
END COMPONENTS
PINS 39 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 100 100000 ) N ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 100 101000 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + PLACED ( 439900 100000 ) N ;
    - psel + NET psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 220000 199900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 220000 100 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3000 100 ) N ;
    - scan_out[0] + NET top_so_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7000 100 ) N ;
    - scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3200 100 ) N ;
    - scan_out[1] + NET top_so_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7200 100 ) N ;
    - scan_in[2] + NET scan_in_2 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3400 100 ) N ;
    - scan_out[2] + NET top_so_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7400 100 ) N ;
    - scan_in[3] + NET scan_in_3 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3600 100 ) N ;
    - scan_out[3] + NET top_so_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7600 100 ) N ;
    - scan_in[4] + NET scan_in_4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3800 100 ) N ;
    - scan_out[4] + NET top_so_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7800 100 ) N ;
    - scan_in[5] + NET scan_in_5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4000 100 ) N ;
    - scan_out[5] + NET top_so_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8000 100 ) N ;
    - scan_in[6] + NET scan_in_6 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4200 100 ) N ;
    - scan_out[6] + NET top_so_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8200 100 ) N ;
    - scan_in[7] + NET scan_in_7 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4400 100 ) N ;
    - scan_out[7] + NET top_so_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8400 100 ) N ;
    - scan_in[8] + NET scan_in_8 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4600 100 ) N ;
    - scan_out[8] + NET top_so_8 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8600 100 ) N ;
    - scan_in[9] + NET scan_in_9 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4800 100 ) N ;
    - scan_out[9] + NET top_so_9 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8800 100 ) N ;
    - scan_in[10] + NET scan_in_10 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5000 100 ) N ;
    - scan_out[10] + NET top_so_10 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9000 100 ) N ;
    - scan_in[11] + NET scan_in_11 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5200 100 ) N ;
    - scan_out[11] + NET top_so_11 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9200 100 ) N ;
    - scan_in[12] + NET scan_in_12 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5400 100 ) N ;
    - scan_out[12] + NET top_so_12 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9400 100 ) N ;
    - scan_in[13] + NET scan_in_13 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5600 100 ) N ;
    - scan_out[13] + NET top_so_13 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9600 100 ) N ;
    - scan_in[14] + NET scan_in_14 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5800 100 ) N ;
    - scan_out[14] + NET top_so_14 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9800 100 ) N ;
    - scan_in[15] + NET scan_in_15 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 6000 100 ) N ;
    - scan_out[15] + NET top_so_15 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 10000 100 ) N ;
    - scan_in[16] + NET scan_in_16 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 6200 100 ) N ;
    - scan_out[16] + NET apb_so_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 10200 100 ) N ;
END PINS
NETS 68 ;
    - scan_in_0 ( PIN scan_in[0] ) ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[0\] D ) ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_0 ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[0\] QN ) ( gen_column\[0\].gen_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_en ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[0\] SE ) ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[0\] SE ) ( u_drain.beat_q\[1\] SE ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[0\] SE ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[2\] SE ) ( u_drain.beat_q\[3\] SE ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[0\] SE ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[4\] SE ) ( u_drain.beat_q\[5\] SE ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[0\] SE ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[6\] SE ) ( u_drain.beat_q\[7\] SE ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[0\] SE ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[8\] SE ) ( u_drain.beat_q\[9\] SE ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[0\] SE ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[10\] SE ) ( u_drain.beat_q\[11\] SE ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[0\] SE ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[12\] SE ) ( u_drain.beat_q\[13\] SE ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[0\] SE ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[1\] SE ) ( u_drain.beat_q\[14\] SE ) ( u_drain.beat_q\[15\] SE ) ( u_apb.u_sync.stage2_reg SE ) ( u_apb.u_sync.stage1_reg SE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[1\] D ) ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_1 ( gen_column\[0\].gen_tile\[0\].scan_entry_q\[1\] QN ) ( gen_column\[0\].gen_tile\[0\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_0 ( gen_column\[0\].gen_tile\[0\].u_tile scan_out[1] ) ( u_drain.beat_q\[0\] SI ) + USE SIGNAL ;
    - top_so_0 ( u_drain.beat_q\[0\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tile_so_1 ( gen_column\[0\].gen_tile\[0\].u_tile scan_out[3] ) ( u_drain.beat_q\[1\] SI ) + USE SIGNAL ;
    - top_so_1 ( u_drain.beat_q\[1\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in_2 ( PIN scan_in[2] ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[0\] D ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_2 ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[0\] QN ) ( gen_column\[0\].gen_tile\[1\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_3 ( PIN scan_in[3] ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[1\] D ) ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_3 ( gen_column\[0\].gen_tile\[1\].scan_entry_q\[1\] QN ) ( gen_column\[0\].gen_tile\[1\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_2 ( gen_column\[0\].gen_tile\[1\].u_tile scan_out[1] ) ( u_drain.beat_q\[2\] SI ) + USE SIGNAL ;
    - top_so_2 ( u_drain.beat_q\[2\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - tile_so_3 ( gen_column\[0\].gen_tile\[1\].u_tile scan_out[3] ) ( u_drain.beat_q\[3\] SI ) + USE SIGNAL ;
    - top_so_3 ( u_drain.beat_q\[3\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in_4 ( PIN scan_in[4] ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[0\] D ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_4 ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[0\] QN ) ( gen_column\[1\].gen_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_5 ( PIN scan_in[5] ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[1\] D ) ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_5 ( gen_column\[1\].gen_tile\[0\].scan_entry_q\[1\] QN ) ( gen_column\[1\].gen_tile\[0\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_4 ( gen_column\[1\].gen_tile\[0\].u_tile scan_out[1] ) ( u_drain.beat_q\[4\] SI ) + USE SIGNAL ;
    - top_so_4 ( u_drain.beat_q\[4\] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - tile_so_5 ( gen_column\[1\].gen_tile\[0\].u_tile scan_out[3] ) ( u_drain.beat_q\[5\] SI ) + USE SIGNAL ;
    - top_so_5 ( u_drain.beat_q\[5\] QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in_6 ( PIN scan_in[6] ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[0\] D ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_6 ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[0\] QN ) ( gen_column\[1\].gen_tile\[1\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_7 ( PIN scan_in[7] ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[1\] D ) ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_7 ( gen_column\[1\].gen_tile\[1\].scan_entry_q\[1\] QN ) ( gen_column\[1\].gen_tile\[1\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_6 ( gen_column\[1\].gen_tile\[1\].u_tile scan_out[1] ) ( u_drain.beat_q\[6\] SI ) + USE SIGNAL ;
    - top_so_6 ( u_drain.beat_q\[6\] QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - tile_so_7 ( gen_column\[1\].gen_tile\[1\].u_tile scan_out[3] ) ( u_drain.beat_q\[7\] SI ) + USE SIGNAL ;
    - top_so_7 ( u_drain.beat_q\[7\] QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in_8 ( PIN scan_in[8] ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[0\] D ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_8 ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[0\] QN ) ( gen_column\[2\].gen_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_9 ( PIN scan_in[9] ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[1\] D ) ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_9 ( gen_column\[2\].gen_tile\[0\].scan_entry_q\[1\] QN ) ( gen_column\[2\].gen_tile\[0\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_8 ( gen_column\[2\].gen_tile\[0\].u_tile scan_out[1] ) ( u_drain.beat_q\[8\] SI ) + USE SIGNAL ;
    - top_so_8 ( u_drain.beat_q\[8\] QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - tile_so_9 ( gen_column\[2\].gen_tile\[0\].u_tile scan_out[3] ) ( u_drain.beat_q\[9\] SI ) + USE SIGNAL ;
    - top_so_9 ( u_drain.beat_q\[9\] QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in_10 ( PIN scan_in[10] ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[0\] D ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_10 ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[0\] QN ) ( gen_column\[2\].gen_tile\[1\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_11 ( PIN scan_in[11] ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[1\] D ) ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_11 ( gen_column\[2\].gen_tile\[1\].scan_entry_q\[1\] QN ) ( gen_column\[2\].gen_tile\[1\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_10 ( gen_column\[2\].gen_tile\[1\].u_tile scan_out[1] ) ( u_drain.beat_q\[10\] SI ) + USE SIGNAL ;
    - top_so_10 ( u_drain.beat_q\[10\] QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - tile_so_11 ( gen_column\[2\].gen_tile\[1\].u_tile scan_out[3] ) ( u_drain.beat_q\[11\] SI ) + USE SIGNAL ;
    - top_so_11 ( u_drain.beat_q\[11\] QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in_12 ( PIN scan_in[12] ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[0\] D ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_12 ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[0\] QN ) ( gen_column\[3\].gen_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_13 ( PIN scan_in[13] ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[1\] D ) ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_13 ( gen_column\[3\].gen_tile\[0\].scan_entry_q\[1\] QN ) ( gen_column\[3\].gen_tile\[0\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_12 ( gen_column\[3\].gen_tile\[0\].u_tile scan_out[1] ) ( u_drain.beat_q\[12\] SI ) + USE SIGNAL ;
    - top_so_12 ( u_drain.beat_q\[12\] QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - tile_so_13 ( gen_column\[3\].gen_tile\[0\].u_tile scan_out[3] ) ( u_drain.beat_q\[13\] SI ) + USE SIGNAL ;
    - top_so_13 ( u_drain.beat_q\[13\] QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in_14 ( PIN scan_in[14] ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[0\] D ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[0\] SI ) + USE SIGNAL ;
    - entry_so_14 ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[0\] QN ) ( gen_column\[3\].gen_tile\[1\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_in_15 ( PIN scan_in[15] ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[1\] D ) ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[1\] SI ) + USE SIGNAL ;
    - entry_so_15 ( gen_column\[3\].gen_tile\[1\].scan_entry_q\[1\] QN ) ( gen_column\[3\].gen_tile\[1\].u_tile scan_in[2] ) + USE SIGNAL ;
    - tile_so_14 ( gen_column\[3\].gen_tile\[1\].u_tile scan_out[1] ) ( u_drain.beat_q\[14\] SI ) + USE SIGNAL ;
    - top_so_14 ( u_drain.beat_q\[14\] QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - tile_so_15 ( gen_column\[3\].gen_tile\[1\].u_tile scan_out[3] ) ( u_drain.beat_q\[15\] SI ) + USE SIGNAL ;
    - top_so_15 ( u_drain.beat_q\[15\] QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in_16 ( PIN scan_in[16] ) ( u_apb.u_sync.stage2_reg SI ) + USE SIGNAL ;
    - apb_so_0 ( u_apb.u_sync.stage2_reg QN ) ( u_apb.u_sync.stage1_reg SI ) + USE SIGNAL ;
    - apb_so_1 ( u_apb.u_sync.stage1_reg QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN
