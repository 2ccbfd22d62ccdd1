VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN penola_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1421760 899640 ) ;
ROW ROW_0 CoreSite 10080 15120 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 18900 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 22680 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 26460 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 30240 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 34020 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 37800 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 41580 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 45360 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 49140 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 52920 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 56700 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 60480 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 64260 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 68040 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 71820 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 75600 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 79380 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 83160 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 86940 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 90720 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 94500 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 98280 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 102060 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 105840 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 109620 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 113400 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 117180 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 120960 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 124740 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 128520 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 132300 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 136080 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 139860 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 143640 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 147420 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 151200 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 154980 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 158760 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 162540 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 166320 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 170100 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 173880 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 177660 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 181440 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 185220 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 189000 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 192780 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 196560 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 200340 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 204120 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 207900 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 211680 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 215460 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 219240 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 223020 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 226800 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 230580 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 234360 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 238140 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 241920 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 245700 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 249480 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 253260 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 257040 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 260820 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 264600 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 268380 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 272160 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 275940 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 279720 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 283500 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 287280 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 291060 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 294840 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 298620 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 302400 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 306180 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 309960 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 313740 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 317520 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 321300 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 325080 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 328860 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 332640 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 336420 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 340200 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 343980 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 347760 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 351540 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 355320 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 359100 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 362880 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 366660 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 370440 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 374220 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 378000 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 381780 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 385560 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 389340 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 393120 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 10080 396900 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 10080 400680 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 10080 404460 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 10080 408240 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 10080 412020 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 10080 415800 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 10080 419580 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 10080 423360 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 10080 427140 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 10080 430920 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 10080 434700 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 10080 438480 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 10080 442260 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 10080 446040 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 449820 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 10080 453600 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 457380 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 461160 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 464940 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 468720 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 472500 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 476280 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 480060 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 483840 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 487620 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 10080 491400 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 10080 495180 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 10080 498960 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 10080 502740 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 10080 506520 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 10080 510300 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 514080 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 10080 517860 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 10080 521640 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 10080 525420 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 10080 529200 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 10080 532980 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 10080 536760 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 10080 540540 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 10080 544320 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 10080 548100 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 10080 551880 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 10080 555660 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 10080 559440 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 10080 563220 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 10080 567000 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 10080 570780 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 10080 574560 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 10080 578340 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 10080 582120 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 10080 585900 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 10080 589680 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 10080 593460 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 10080 597240 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 10080 601020 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 10080 604800 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 10080 608580 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 10080 612360 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 10080 616140 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 10080 619920 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 10080 623700 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 10080 627480 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 10080 631260 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 10080 635040 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 10080 638820 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 10080 642600 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 10080 646380 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 10080 650160 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 10080 653940 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 10080 657720 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 10080 661500 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 10080 665280 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 10080 669060 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 10080 672840 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 10080 676620 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 10080 680400 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 10080 684180 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 10080 687960 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 10080 691740 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 10080 695520 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 10080 699300 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 10080 703080 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 10080 706860 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 710640 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 714420 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 718200 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 10080 721980 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 10080 725760 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 10080 729540 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 10080 733320 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 10080 737100 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 10080 740880 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 10080 744660 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 10080 748440 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 10080 752220 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 10080 756000 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 10080 759780 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 10080 763560 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 10080 767340 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 771120 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 10080 774900 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 10080 778680 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 10080 782460 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 10080 786240 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 10080 790020 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 10080 793800 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 10080 797580 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 10080 801360 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 10080 805140 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 808920 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 10080 812700 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 10080 816480 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 10080 820260 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 10080 824040 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 10080 827820 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 10080 831600 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 10080 835380 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 10080 839160 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 10080 842940 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 10080 846720 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 10080 850500 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 10080 854280 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 10080 858060 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 10080 861840 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 10080 865620 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 10080 869400 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 10080 873180 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 10080 876960 FS DO 2920 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 10080 880740 N DO 2920 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 10080 884520 FS DO 2920 BY 1 STEP 480 0 ;
COMPONENTS 86 ;
    - lane\[0\].u_lane.u_delay_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 684960 ) N ;
    - lane\[1\].u_lane.u_delay_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 627200 429360 ) N ;
    - lane\[0\].u_lane.u_sine_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 152160 30900 ) FS ;
    - lane\[1\].u_lane.u_sine_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 852960 30900 ) FS ;
    - chain0_reg sg13g2_sdfrbpq_1 + PLACED ( 807520 381780 ) N ;
    - chain1_reg sg13g2_sdfrbpq_1 + PLACED ( 827680 381780 ) N ;
    - chain2_reg sg13g2_sdfrbpq_1 + PLACED ( 847840 381780 ) N ;
    - chain3_reg sg13g2_sdfrbpq_1 + PLACED ( 868000 381780 ) N ;
    - chain4_reg sg13g2_sdfrbpq_1 + PLACED ( 807520 385560 ) FS ;
    - chain5_reg sg13g2_sdfrbpq_1 + PLACED ( 827680 385560 ) FS ;
    - chain6_reg sg13g2_sdfrbpq_1 + PLACED ( 847840 385560 ) FS ;
    - chain7_reg sg13g2_sdfrbpq_1 + PLACED ( 868000 385560 ) FS ;
    - chain8_reg sg13g2_sdfrbpq_1 + PLACED ( 807520 389340 ) N ;
    - chain9_reg sg13g2_sdfrbpq_1 + PLACED ( 827680 389340 ) N ;
    - chain10_reg sg13g2_sdfrbpq_1 + PLACED ( 847840 389340 ) N ;
    - chain11_reg sg13g2_sdfrbpq_1 + PLACED ( 868000 389340 ) N ;
    - chain12_reg sg13g2_sdfrbpq_1 + PLACED ( 807520 393120 ) FS ;
    - chain13_reg sg13g2_sdfrbpq_1 + PLACED ( 827680 393120 ) FS ;
    - chain14_reg sg13g2_sdfrbpq_1 + PLACED ( 847840 393120 ) FS ;
    - chain15_reg sg13g2_sdfrbpq_1 + PLACED ( 868000 393120 ) FS ;
    - transport.rotated_valid\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1385760 215460 ) N ;
    - transport.rotated_valid\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1385760 234360 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 156480 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 167520 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[2\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 179040 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[3\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 190080 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[4\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 201600 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[5\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 212640 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[6\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 223680 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[7\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 235200 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[8\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 246240 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[9\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 257760 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[10\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 268800 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[11\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 279840 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[12\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 291360 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[13\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 302400 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[14\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 313920 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[15\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 324960 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[16\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 383040 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[17\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 394080 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[18\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 405600 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[19\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 416640 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[20\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 428160 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[21\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 439200 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[22\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 450240 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[23\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 461760 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[24\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 472800 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[25\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 484320 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[26\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 495360 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[27\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 506400 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[28\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 517920 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[29\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 528960 166320 ) FS ;
    - lane\[0\].lane_unit.table_lookup.word\[30\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 540480 162540 ) N ;
    - lane\[0\].lane_unit.table_lookup.word\[31\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 551520 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 857280 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[1\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 868320 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[2\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 879840 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[3\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 890880 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[4\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 902400 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[5\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 913440 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[6\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 924480 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[7\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 936000 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[8\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 947040 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[9\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 958560 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[10\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 969600 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[11\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 980640 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[12\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 992160 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[13\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1003200 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[14\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1014720 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[15\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1025760 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[16\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1083840 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[17\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1094880 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[18\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1106400 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[19\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1117440 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[20\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1128960 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[21\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1140000 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[22\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1151040 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[23\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1162560 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[24\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1173600 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[25\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1185120 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[26\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1196160 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[27\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1207200 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[28\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1218720 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[29\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1229760 166320 ) FS ;
    - lane\[1\].lane_unit.table_lookup.word\[30\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1241280 162540 ) N ;
    - lane\[1\].lane_unit.table_lookup.word\[31\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1252320 166320 ) FS ;
END COMPONENTS
PINS 47 ;
    - sample_valid[0] + NET sample_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 -1000 ) ( 140 0 )
        + PLACED ( 360480 899640 ) N ;
    - frame_valid[0] + NET frame_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 30080 0 ) N ;
    - spectrum_valid[0] + NET spectrum_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 690880 0 ) N ;
    - rotated_valid[0] + NET rotated_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -140 ) ( 0 140 )
        + PLACED ( 1421760 215120 ) N ;
    - sample_valid[1] + NET sample_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 -1000 ) ( 140 0 )
        + PLACED ( 1061280 899640 ) N ;
    - frame_valid[1] + NET frame_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 730880 0 ) N ;
    - spectrum_valid[1] + NET spectrum_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1391680 0 ) N ;
    - rotated_valid[1] + NET rotated_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -140 ) ( 0 140 )
        + PLACED ( 1421760 235120 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 710880 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 25120 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 29120 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 33120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 37120 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 41120 ) N ;
    - apb_ready + NET apb_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 45120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 49120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 53120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 57120 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 61120 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 65120 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 69120 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 73120 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 77120 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 81120 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 85120 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 89120 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 93120 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 97120 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 101120 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 105120 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 109120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 113120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 117120 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 121120 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 125120 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 129120 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 133120 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 137120 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 141120 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 145120 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 149120 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 153120 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 157120 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 161120 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 165120 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 169120 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -140 ) ( 1000 140 )
        + PLACED ( 0 173120 ) N ;
END PINS
NETS 47 ;
    - sample_valid[0] ( PIN sample_valid[0] ) + USE SIGNAL ;
    - frame_valid[0] ( PIN frame_valid[0] ) + USE SIGNAL ;
    - spectrum_valid[0] ( PIN spectrum_valid[0] ) + USE SIGNAL ;
    - rotated_valid[0] ( PIN rotated_valid[0] ) + USE SIGNAL ;
    - sample_valid[1] ( PIN sample_valid[1] ) + USE SIGNAL ;
    - frame_valid[1] ( PIN frame_valid[1] ) + USE SIGNAL ;
    - spectrum_valid[1] ( PIN spectrum_valid[1] ) + USE SIGNAL ;
    - rotated_valid[1] ( PIN rotated_valid[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_reg CLK ) ( chain1_reg CLK ) ( chain2_reg CLK ) ( chain3_reg CLK ) ( chain4_reg CLK ) ( chain5_reg CLK ) ( chain6_reg CLK ) ( chain7_reg CLK ) ( chain8_reg CLK ) ( chain9_reg CLK ) ( chain10_reg CLK ) ( chain11_reg CLK ) ( chain12_reg CLK ) ( chain13_reg CLK ) ( chain14_reg CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( chain15_reg CLK ) + USE SIGNAL ;
    - presetn ( PIN presetn ) ( chain15_reg RESET_B ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( chain0_reg RESET_B ) ( chain1_reg RESET_B ) ( chain2_reg RESET_B ) ( chain3_reg RESET_B ) ( chain4_reg RESET_B ) ( chain5_reg RESET_B ) ( chain6_reg RESET_B ) ( chain7_reg RESET_B ) ( chain8_reg RESET_B ) ( chain9_reg RESET_B ) ( chain10_reg RESET_B ) ( chain11_reg RESET_B ) ( chain12_reg RESET_B ) ( chain13_reg RESET_B ) ( chain14_reg RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_reg SCE ) ( chain1_reg SCE ) ( chain2_reg SCE ) ( chain3_reg SCE ) ( chain4_reg SCE ) ( chain5_reg SCE ) ( chain6_reg SCE ) ( chain7_reg SCE ) ( chain8_reg SCE ) ( chain9_reg SCE ) ( chain10_reg SCE ) ( chain11_reg SCE ) ( chain12_reg SCE ) ( chain13_reg SCE ) ( chain14_reg SCE ) ( chain15_reg SCE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - apb_ready ( PIN apb_ready ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_reg SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_reg SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_reg SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_reg SCD ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_reg SCD ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_reg SCD ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_reg SCD ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_reg SCD ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_reg SCD ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_reg SCD ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_reg SCD ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_reg SCD ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_reg SCD ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_reg SCD ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_reg SCD ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_reg Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_reg Q ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_reg Q ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_reg Q ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_reg Q ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_reg Q ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_reg Q ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_reg Q ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain8_reg Q ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain9_reg Q ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain10_reg Q ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain11_reg Q ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain12_reg Q ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain13_reg Q ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain14_reg Q ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain15_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
