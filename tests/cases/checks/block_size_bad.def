# Placed layout that the block size check must fail: the die is 2000 by
# 600 um, not 4:1, and one macro and two counted cells fill it far below
# the planned utilization and cell count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 600000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 5520 46240 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 5520 48960 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 5520 51680 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 5520 54400 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 5520 57120 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 5520 59840 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 5520 62560 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 5520 65280 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 5520 68000 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 5520 70720 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 5520 73440 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 5520 76160 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 5520 78880 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 5520 81600 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 5520 84320 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 5520 87040 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 5520 89760 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 5520 92480 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 5520 95200 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 5520 97920 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 5520 100640 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 5520 103360 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 5520 106080 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 5520 108800 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 5520 111520 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 5520 114240 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 5520 116960 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 5520 119680 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 5520 122400 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 5520 125120 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 5520 127840 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 5520 130560 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 5520 133280 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 5520 136000 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 5520 138720 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 5520 141440 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 5520 144160 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 5520 146880 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 5520 149600 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 5520 152320 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 5520 155040 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 5520 157760 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 5520 160480 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 5520 163200 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 5520 165920 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 5520 168640 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 5520 171360 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 5520 174080 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 5520 176800 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 5520 179520 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 5520 182240 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 5520 184960 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 5520 187680 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 5520 190400 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 5520 193120 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 5520 195840 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 5520 198560 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 5520 201280 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 5520 204000 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 5520 206720 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 5520 209440 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 5520 212160 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 5520 214880 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 5520 217600 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 5520 220320 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 5520 223040 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 5520 225760 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 5520 228480 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 5520 231200 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 5520 233920 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 5520 236640 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 5520 239360 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 5520 242080 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 5520 244800 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 5520 247520 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 5520 250240 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 5520 252960 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 5520 255680 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 5520 258400 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 5520 261120 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 5520 263840 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 5520 266560 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 5520 269280 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 5520 272000 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 5520 274720 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 5520 277440 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 5520 280160 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 5520 282880 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 5520 285600 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 5520 288320 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 5520 291040 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 5520 293760 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 5520 296480 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 5520 299200 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 5520 301920 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 5520 304640 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 5520 307360 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 5520 310080 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 5520 312800 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 5520 315520 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 5520 318240 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 5520 320960 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 5520 323680 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 5520 326400 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 5520 329120 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 5520 331840 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 5520 334560 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 5520 337280 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 5520 340000 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 5520 342720 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 5520 345440 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 5520 348160 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 5520 350880 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 5520 353600 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 5520 356320 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 5520 359040 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 5520 361760 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 5520 364480 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 5520 367200 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 5520 369920 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 5520 372640 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 5520 375360 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 5520 378080 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 5520 380800 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 5520 383520 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 5520 386240 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 5520 388960 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 5520 391680 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_143 unithd 5520 394400 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_144 unithd 5520 397120 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_145 unithd 5520 399840 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_146 unithd 5520 402560 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_147 unithd 5520 405280 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_148 unithd 5520 408000 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_149 unithd 5520 410720 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_150 unithd 5520 413440 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_151 unithd 5520 416160 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_152 unithd 5520 418880 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_153 unithd 5520 421600 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_154 unithd 5520 424320 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_155 unithd 5520 427040 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_156 unithd 5520 429760 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_157 unithd 5520 432480 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_158 unithd 5520 435200 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_159 unithd 5520 437920 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_160 unithd 5520 440640 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_161 unithd 5520 443360 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_162 unithd 5520 446080 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_163 unithd 5520 448800 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_164 unithd 5520 451520 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 5520 454240 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_166 unithd 5520 456960 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_167 unithd 5520 459680 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_168 unithd 5520 462400 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_169 unithd 5520 465120 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_170 unithd 5520 467840 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_171 unithd 5520 470560 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_172 unithd 5520 473280 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_173 unithd 5520 476000 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_174 unithd 5520 478720 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 5520 481440 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_176 unithd 5520 484160 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_177 unithd 5520 486880 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_178 unithd 5520 489600 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_179 unithd 5520 492320 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_180 unithd 5520 495040 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_181 unithd 5520 497760 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_182 unithd 5520 500480 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_183 unithd 5520 503200 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_184 unithd 5520 505920 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_185 unithd 5520 508640 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_186 unithd 5520 511360 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_187 unithd 5520 514080 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_188 unithd 5520 516800 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_189 unithd 5520 519520 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_190 unithd 5520 522240 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_191 unithd 5520 524960 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_192 unithd 5520 527680 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_193 unithd 5520 530400 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_194 unithd 5520 533120 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_195 unithd 5520 535840 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_196 unithd 5520 538560 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_197 unithd 5520 541280 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_198 unithd 5520 544000 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 5520 546720 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 5520 549440 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 5520 552160 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_202 unithd 5520 554880 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_203 unithd 5520 557600 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_204 unithd 5520 560320 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_205 unithd 5520 563040 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_206 unithd 5520 565760 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_207 unithd 5520 568480 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_208 unithd 5520 571200 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_209 unithd 5520 573920 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_210 unithd 5520 576640 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_211 unithd 5520 579360 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_212 unithd 5520 582080 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_213 unithd 5520 584800 FS DO 4324 BY 1 STEP 460 0 ;
ROW ROW_214 unithd 5520 587520 N DO 4324 BY 1 STEP 460 0 ;
ROW ROW_215 unithd 5520 590240 FS DO 4324 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 19320 5440 ) N ;
    - u_fill_0 sky130_fd_sc_hd__fill_2 + PLACED ( 40020 5440 ) N ;
    - u_decap_0 sky130_fd_sc_hd__decap_4 + PLACED ( 41860 5440 ) N ;
    - u_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 50600 8160 ) FS ;
    - u_flop_0 sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 60720 10880 ) N ;
    - u_ch0/u_sram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 20000 ) N ;
END COMPONENTS
END DESIGN
