# Die and rows of releases 1.0 to 1.4 (2,790.72 x 1,860.48 um, 676 rows of 6,026 sites): the outline check of release 2.0 must refuse its area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sora_lct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2790720 1860480 ) ;

ROW ROW_0 unithd 9200 10880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 9200 13600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 9200 16320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 9200 19040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 9200 21760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 9200 24480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 9200 27200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 9200 29920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 9200 32640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 9200 35360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 9200 38080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 9200 40800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 9200 43520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 9200 46240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 9200 48960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 9200 51680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 9200 54400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 9200 57120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 9200 59840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 9200 62560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 9200 65280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 9200 68000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 9200 70720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 9200 73440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 9200 76160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 9200 78880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 9200 81600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 9200 84320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 9200 87040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 9200 89760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 9200 92480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 9200 95200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 9200 97920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 9200 100640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 9200 103360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 9200 106080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 9200 108800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 9200 111520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 9200 114240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 9200 116960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 9200 119680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 9200 122400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 9200 125120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 9200 127840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 9200 130560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 9200 133280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 9200 136000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 9200 138720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 9200 141440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 9200 144160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 9200 146880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 9200 149600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 9200 152320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 9200 155040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 9200 157760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 9200 160480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 9200 163200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 9200 165920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 9200 168640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 9200 171360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 9200 174080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 9200 176800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 9200 179520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 9200 182240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 9200 184960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 9200 187680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 9200 190400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 9200 193120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 9200 195840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 9200 198560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 9200 201280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 9200 204000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 9200 206720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 9200 209440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 9200 212160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 9200 214880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 9200 217600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 9200 220320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 9200 223040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 9200 225760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 9200 228480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 9200 231200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 9200 233920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 9200 236640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 9200 239360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 9200 242080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 9200 244800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 9200 247520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 9200 250240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 9200 252960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 9200 255680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 9200 258400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 9200 261120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 9200 263840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 9200 266560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 9200 269280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 9200 272000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 9200 274720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 9200 277440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 9200 280160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 9200 282880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 9200 285600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 9200 288320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 9200 291040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 9200 293760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 9200 296480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 9200 299200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 9200 301920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 9200 304640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 9200 307360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 9200 310080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 9200 312800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 9200 315520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 9200 318240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 9200 320960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 9200 323680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 9200 326400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 9200 329120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 9200 331840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 9200 334560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 9200 337280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 9200 340000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 9200 342720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 9200 345440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 9200 348160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 9200 350880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 9200 353600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 9200 356320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 9200 359040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 9200 361760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 9200 364480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 9200 367200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 9200 369920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 9200 372640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 9200 375360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 9200 378080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 9200 380800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 9200 383520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 9200 386240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 9200 388960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 9200 391680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 9200 394400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 9200 397120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_143 unithd 9200 399840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_144 unithd 9200 402560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_145 unithd 9200 405280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_146 unithd 9200 408000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_147 unithd 9200 410720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_148 unithd 9200 413440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_149 unithd 9200 416160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_150 unithd 9200 418880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_151 unithd 9200 421600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_152 unithd 9200 424320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_153 unithd 9200 427040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_154 unithd 9200 429760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_155 unithd 9200 432480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_156 unithd 9200 435200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_157 unithd 9200 437920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_158 unithd 9200 440640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_159 unithd 9200 443360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_160 unithd 9200 446080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_161 unithd 9200 448800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_162 unithd 9200 451520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_163 unithd 9200 454240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_164 unithd 9200 456960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 9200 459680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_166 unithd 9200 462400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_167 unithd 9200 465120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_168 unithd 9200 467840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_169 unithd 9200 470560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_170 unithd 9200 473280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_171 unithd 9200 476000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_172 unithd 9200 478720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_173 unithd 9200 481440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_174 unithd 9200 484160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 9200 486880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_176 unithd 9200 489600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_177 unithd 9200 492320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_178 unithd 9200 495040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_179 unithd 9200 497760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_180 unithd 9200 500480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_181 unithd 9200 503200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_182 unithd 9200 505920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_183 unithd 9200 508640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_184 unithd 9200 511360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_185 unithd 9200 514080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_186 unithd 9200 516800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_187 unithd 9200 519520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_188 unithd 9200 522240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_189 unithd 9200 524960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_190 unithd 9200 527680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_191 unithd 9200 530400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_192 unithd 9200 533120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_193 unithd 9200 535840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_194 unithd 9200 538560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_195 unithd 9200 541280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_196 unithd 9200 544000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_197 unithd 9200 546720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_198 unithd 9200 549440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 9200 552160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 9200 554880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 9200 557600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_202 unithd 9200 560320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_203 unithd 9200 563040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_204 unithd 9200 565760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_205 unithd 9200 568480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_206 unithd 9200 571200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_207 unithd 9200 573920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_208 unithd 9200 576640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_209 unithd 9200 579360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_210 unithd 9200 582080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_211 unithd 9200 584800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_212 unithd 9200 587520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_213 unithd 9200 590240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_214 unithd 9200 592960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_215 unithd 9200 595680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_216 unithd 9200 598400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_217 unithd 9200 601120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_218 unithd 9200 603840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_219 unithd 9200 606560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_220 unithd 9200 609280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_221 unithd 9200 612000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_222 unithd 9200 614720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_223 unithd 9200 617440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_224 unithd 9200 620160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_225 unithd 9200 622880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_226 unithd 9200 625600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_227 unithd 9200 628320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_228 unithd 9200 631040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_229 unithd 9200 633760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_230 unithd 9200 636480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_231 unithd 9200 639200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_232 unithd 9200 641920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_233 unithd 9200 644640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_234 unithd 9200 647360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_235 unithd 9200 650080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_236 unithd 9200 652800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_237 unithd 9200 655520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_238 unithd 9200 658240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_239 unithd 9200 660960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_240 unithd 9200 663680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_241 unithd 9200 666400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_242 unithd 9200 669120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_243 unithd 9200 671840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_244 unithd 9200 674560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_245 unithd 9200 677280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_246 unithd 9200 680000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_247 unithd 9200 682720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_248 unithd 9200 685440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_249 unithd 9200 688160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_250 unithd 9200 690880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_251 unithd 9200 693600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_252 unithd 9200 696320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_253 unithd 9200 699040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_254 unithd 9200 701760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_255 unithd 9200 704480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_256 unithd 9200 707200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_257 unithd 9200 709920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_258 unithd 9200 712640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_259 unithd 9200 715360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_260 unithd 9200 718080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_261 unithd 9200 720800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_262 unithd 9200 723520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_263 unithd 9200 726240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_264 unithd 9200 728960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_265 unithd 9200 731680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_266 unithd 9200 734400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_267 unithd 9200 737120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_268 unithd 9200 739840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_269 unithd 9200 742560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_270 unithd 9200 745280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_271 unithd 9200 748000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_272 unithd 9200 750720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_273 unithd 9200 753440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_274 unithd 9200 756160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_275 unithd 9200 758880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_276 unithd 9200 761600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_277 unithd 9200 764320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_278 unithd 9200 767040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_279 unithd 9200 769760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_280 unithd 9200 772480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_281 unithd 9200 775200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_282 unithd 9200 777920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_283 unithd 9200 780640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_284 unithd 9200 783360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_285 unithd 9200 786080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_286 unithd 9200 788800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_287 unithd 9200 791520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_288 unithd 9200 794240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_289 unithd 9200 796960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_290 unithd 9200 799680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_291 unithd 9200 802400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_292 unithd 9200 805120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_293 unithd 9200 807840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_294 unithd 9200 810560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_295 unithd 9200 813280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_296 unithd 9200 816000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_297 unithd 9200 818720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_298 unithd 9200 821440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_299 unithd 9200 824160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_300 unithd 9200 826880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_301 unithd 9200 829600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_302 unithd 9200 832320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_303 unithd 9200 835040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_304 unithd 9200 837760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_305 unithd 9200 840480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_306 unithd 9200 843200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_307 unithd 9200 845920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_308 unithd 9200 848640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_309 unithd 9200 851360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_310 unithd 9200 854080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_311 unithd 9200 856800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_312 unithd 9200 859520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_313 unithd 9200 862240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_314 unithd 9200 864960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_315 unithd 9200 867680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_316 unithd 9200 870400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_317 unithd 9200 873120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_318 unithd 9200 875840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_319 unithd 9200 878560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_320 unithd 9200 881280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_321 unithd 9200 884000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_322 unithd 9200 886720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_323 unithd 9200 889440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_324 unithd 9200 892160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_325 unithd 9200 894880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_326 unithd 9200 897600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_327 unithd 9200 900320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_328 unithd 9200 903040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_329 unithd 9200 905760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_330 unithd 9200 908480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_331 unithd 9200 911200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_332 unithd 9200 913920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_333 unithd 9200 916640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_334 unithd 9200 919360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_335 unithd 9200 922080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_336 unithd 9200 924800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_337 unithd 9200 927520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_338 unithd 9200 930240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_339 unithd 9200 932960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_340 unithd 9200 935680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_341 unithd 9200 938400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_342 unithd 9200 941120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_343 unithd 9200 943840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_344 unithd 9200 946560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_345 unithd 9200 949280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_346 unithd 9200 952000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_347 unithd 9200 954720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_348 unithd 9200 957440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_349 unithd 9200 960160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_350 unithd 9200 962880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_351 unithd 9200 965600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_352 unithd 9200 968320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_353 unithd 9200 971040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_354 unithd 9200 973760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_355 unithd 9200 976480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_356 unithd 9200 979200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_357 unithd 9200 981920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_358 unithd 9200 984640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_359 unithd 9200 987360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_360 unithd 9200 990080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_361 unithd 9200 992800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_362 unithd 9200 995520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_363 unithd 9200 998240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_364 unithd 9200 1000960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_365 unithd 9200 1003680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_366 unithd 9200 1006400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_367 unithd 9200 1009120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_368 unithd 9200 1011840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_369 unithd 9200 1014560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_370 unithd 9200 1017280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_371 unithd 9200 1020000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_372 unithd 9200 1022720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_373 unithd 9200 1025440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_374 unithd 9200 1028160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_375 unithd 9200 1030880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_376 unithd 9200 1033600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_377 unithd 9200 1036320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_378 unithd 9200 1039040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_379 unithd 9200 1041760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_380 unithd 9200 1044480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_381 unithd 9200 1047200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_382 unithd 9200 1049920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_383 unithd 9200 1052640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_384 unithd 9200 1055360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_385 unithd 9200 1058080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_386 unithd 9200 1060800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_387 unithd 9200 1063520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_388 unithd 9200 1066240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_389 unithd 9200 1068960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_390 unithd 9200 1071680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_391 unithd 9200 1074400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_392 unithd 9200 1077120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_393 unithd 9200 1079840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_394 unithd 9200 1082560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_395 unithd 9200 1085280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_396 unithd 9200 1088000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_397 unithd 9200 1090720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_398 unithd 9200 1093440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_399 unithd 9200 1096160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_400 unithd 9200 1098880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_401 unithd 9200 1101600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_402 unithd 9200 1104320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_403 unithd 9200 1107040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_404 unithd 9200 1109760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_405 unithd 9200 1112480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_406 unithd 9200 1115200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_407 unithd 9200 1117920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_408 unithd 9200 1120640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_409 unithd 9200 1123360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_410 unithd 9200 1126080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_411 unithd 9200 1128800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_412 unithd 9200 1131520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_413 unithd 9200 1134240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_414 unithd 9200 1136960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_415 unithd 9200 1139680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_416 unithd 9200 1142400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_417 unithd 9200 1145120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_418 unithd 9200 1147840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_419 unithd 9200 1150560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_420 unithd 9200 1153280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_421 unithd 9200 1156000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_422 unithd 9200 1158720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_423 unithd 9200 1161440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_424 unithd 9200 1164160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_425 unithd 9200 1166880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_426 unithd 9200 1169600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_427 unithd 9200 1172320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_428 unithd 9200 1175040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_429 unithd 9200 1177760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_430 unithd 9200 1180480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_431 unithd 9200 1183200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_432 unithd 9200 1185920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_433 unithd 9200 1188640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_434 unithd 9200 1191360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_435 unithd 9200 1194080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_436 unithd 9200 1196800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_437 unithd 9200 1199520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_438 unithd 9200 1202240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_439 unithd 9200 1204960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_440 unithd 9200 1207680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_441 unithd 9200 1210400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_442 unithd 9200 1213120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_443 unithd 9200 1215840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_444 unithd 9200 1218560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_445 unithd 9200 1221280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_446 unithd 9200 1224000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_447 unithd 9200 1226720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_448 unithd 9200 1229440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_449 unithd 9200 1232160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_450 unithd 9200 1234880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_451 unithd 9200 1237600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_452 unithd 9200 1240320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_453 unithd 9200 1243040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_454 unithd 9200 1245760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_455 unithd 9200 1248480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_456 unithd 9200 1251200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_457 unithd 9200 1253920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_458 unithd 9200 1256640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_459 unithd 9200 1259360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_460 unithd 9200 1262080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_461 unithd 9200 1264800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_462 unithd 9200 1267520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_463 unithd 9200 1270240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_464 unithd 9200 1272960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_465 unithd 9200 1275680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_466 unithd 9200 1278400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_467 unithd 9200 1281120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_468 unithd 9200 1283840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_469 unithd 9200 1286560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_470 unithd 9200 1289280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_471 unithd 9200 1292000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_472 unithd 9200 1294720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_473 unithd 9200 1297440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_474 unithd 9200 1300160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_475 unithd 9200 1302880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_476 unithd 9200 1305600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_477 unithd 9200 1308320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_478 unithd 9200 1311040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_479 unithd 9200 1313760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_480 unithd 9200 1316480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_481 unithd 9200 1319200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_482 unithd 9200 1321920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_483 unithd 9200 1324640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_484 unithd 9200 1327360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_485 unithd 9200 1330080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_486 unithd 9200 1332800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_487 unithd 9200 1335520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_488 unithd 9200 1338240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_489 unithd 9200 1340960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_490 unithd 9200 1343680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_491 unithd 9200 1346400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_492 unithd 9200 1349120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_493 unithd 9200 1351840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_494 unithd 9200 1354560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_495 unithd 9200 1357280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_496 unithd 9200 1360000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_497 unithd 9200 1362720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_498 unithd 9200 1365440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_499 unithd 9200 1368160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_500 unithd 9200 1370880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_501 unithd 9200 1373600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_502 unithd 9200 1376320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_503 unithd 9200 1379040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_504 unithd 9200 1381760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_505 unithd 9200 1384480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_506 unithd 9200 1387200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_507 unithd 9200 1389920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_508 unithd 9200 1392640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_509 unithd 9200 1395360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_510 unithd 9200 1398080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_511 unithd 9200 1400800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_512 unithd 9200 1403520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_513 unithd 9200 1406240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_514 unithd 9200 1408960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_515 unithd 9200 1411680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_516 unithd 9200 1414400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_517 unithd 9200 1417120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_518 unithd 9200 1419840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_519 unithd 9200 1422560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_520 unithd 9200 1425280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_521 unithd 9200 1428000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_522 unithd 9200 1430720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_523 unithd 9200 1433440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_524 unithd 9200 1436160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_525 unithd 9200 1438880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_526 unithd 9200 1441600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_527 unithd 9200 1444320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_528 unithd 9200 1447040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_529 unithd 9200 1449760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_530 unithd 9200 1452480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_531 unithd 9200 1455200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_532 unithd 9200 1457920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_533 unithd 9200 1460640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_534 unithd 9200 1463360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_535 unithd 9200 1466080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_536 unithd 9200 1468800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_537 unithd 9200 1471520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_538 unithd 9200 1474240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_539 unithd 9200 1476960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_540 unithd 9200 1479680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_541 unithd 9200 1482400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_542 unithd 9200 1485120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_543 unithd 9200 1487840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_544 unithd 9200 1490560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_545 unithd 9200 1493280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_546 unithd 9200 1496000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_547 unithd 9200 1498720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_548 unithd 9200 1501440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_549 unithd 9200 1504160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_550 unithd 9200 1506880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_551 unithd 9200 1509600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_552 unithd 9200 1512320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_553 unithd 9200 1515040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_554 unithd 9200 1517760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_555 unithd 9200 1520480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_556 unithd 9200 1523200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_557 unithd 9200 1525920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_558 unithd 9200 1528640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_559 unithd 9200 1531360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_560 unithd 9200 1534080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_561 unithd 9200 1536800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_562 unithd 9200 1539520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_563 unithd 9200 1542240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_564 unithd 9200 1544960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_565 unithd 9200 1547680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_566 unithd 9200 1550400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_567 unithd 9200 1553120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_568 unithd 9200 1555840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_569 unithd 9200 1558560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_570 unithd 9200 1561280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_571 unithd 9200 1564000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_572 unithd 9200 1566720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_573 unithd 9200 1569440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_574 unithd 9200 1572160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_575 unithd 9200 1574880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_576 unithd 9200 1577600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_577 unithd 9200 1580320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_578 unithd 9200 1583040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_579 unithd 9200 1585760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_580 unithd 9200 1588480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_581 unithd 9200 1591200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_582 unithd 9200 1593920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_583 unithd 9200 1596640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_584 unithd 9200 1599360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_585 unithd 9200 1602080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_586 unithd 9200 1604800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_587 unithd 9200 1607520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_588 unithd 9200 1610240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_589 unithd 9200 1612960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_590 unithd 9200 1615680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_591 unithd 9200 1618400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_592 unithd 9200 1621120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_593 unithd 9200 1623840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_594 unithd 9200 1626560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_595 unithd 9200 1629280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_596 unithd 9200 1632000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_597 unithd 9200 1634720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_598 unithd 9200 1637440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_599 unithd 9200 1640160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_600 unithd 9200 1642880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_601 unithd 9200 1645600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_602 unithd 9200 1648320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_603 unithd 9200 1651040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_604 unithd 9200 1653760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_605 unithd 9200 1656480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_606 unithd 9200 1659200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_607 unithd 9200 1661920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_608 unithd 9200 1664640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_609 unithd 9200 1667360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_610 unithd 9200 1670080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_611 unithd 9200 1672800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_612 unithd 9200 1675520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_613 unithd 9200 1678240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_614 unithd 9200 1680960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_615 unithd 9200 1683680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_616 unithd 9200 1686400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_617 unithd 9200 1689120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_618 unithd 9200 1691840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_619 unithd 9200 1694560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_620 unithd 9200 1697280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_621 unithd 9200 1700000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_622 unithd 9200 1702720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_623 unithd 9200 1705440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_624 unithd 9200 1708160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_625 unithd 9200 1710880 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_626 unithd 9200 1713600 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_627 unithd 9200 1716320 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_628 unithd 9200 1719040 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_629 unithd 9200 1721760 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_630 unithd 9200 1724480 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_631 unithd 9200 1727200 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_632 unithd 9200 1729920 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_633 unithd 9200 1732640 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_634 unithd 9200 1735360 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_635 unithd 9200 1738080 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_636 unithd 9200 1740800 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_637 unithd 9200 1743520 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_638 unithd 9200 1746240 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_639 unithd 9200 1748960 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_640 unithd 9200 1751680 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_641 unithd 9200 1754400 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_642 unithd 9200 1757120 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_643 unithd 9200 1759840 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_644 unithd 9200 1762560 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_645 unithd 9200 1765280 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_646 unithd 9200 1768000 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_647 unithd 9200 1770720 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_648 unithd 9200 1773440 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_649 unithd 9200 1776160 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_650 unithd 9200 1778880 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_651 unithd 9200 1781600 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_652 unithd 9200 1784320 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_653 unithd 9200 1787040 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_654 unithd 9200 1789760 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_655 unithd 9200 1792480 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_656 unithd 9200 1795200 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_657 unithd 9200 1797920 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_658 unithd 9200 1800640 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_659 unithd 9200 1803360 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_660 unithd 9200 1806080 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_661 unithd 9200 1808800 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_662 unithd 9200 1811520 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_663 unithd 9200 1814240 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_664 unithd 9200 1816960 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_665 unithd 9200 1819680 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_666 unithd 9200 1822400 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_667 unithd 9200 1825120 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_668 unithd 9200 1827840 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_669 unithd 9200 1830560 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_670 unithd 9200 1833280 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_671 unithd 9200 1836000 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_672 unithd 9200 1838720 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_673 unithd 9200 1841440 FS DO 6026 BY 1 STEP 460 0 ;
ROW ROW_674 unithd 9200 1844160 N DO 6026 BY 1 STEP 460 0 ;
ROW ROW_675 unithd 9200 1846880 FS DO 6026 BY 1 STEP 460 0 ;

END DESIGN
