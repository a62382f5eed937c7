VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_encoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106974 100980 ) ;
ROW ROW_0_0 asap7sc7p5t 0 0 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 0 270 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 0 540 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 0 810 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 0 1080 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 0 1350 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 0 1620 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 0 1890 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 0 2160 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 0 2430 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 0 2700 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 0 2970 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 0 3240 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 0 3510 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 0 3780 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 0 4050 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 0 4320 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 0 4590 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 0 4860 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 0 5130 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 0 5400 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 0 5670 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 0 5940 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 0 6210 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 0 6480 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 0 6750 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 0 7020 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 0 7290 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 0 7560 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 0 7830 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 0 8100 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 0 8370 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 0 8640 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 0 8910 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 0 9180 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 0 9450 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 0 9720 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 0 9990 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 0 10260 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 0 10530 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 0 10800 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 0 11070 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 0 11340 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 0 11610 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 0 11880 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 0 12150 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 0 12420 N DO 1981 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 0 12690 FS DO 1981 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 18900 12960 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 18900 13230 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 18900 13500 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 18900 13770 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 18900 14040 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 18900 14310 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 18900 14580 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 18900 14850 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 18900 15120 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 18900 15390 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 18900 15660 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 18900 15930 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 18900 16200 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 18900 16470 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 18900 16740 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_63_0 asap7sc7p5t 18900 17010 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_64_0 asap7sc7p5t 18900 17280 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_65_0 asap7sc7p5t 18900 17550 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_66_0 asap7sc7p5t 18900 17820 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_67_0 asap7sc7p5t 18900 18090 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_68_0 asap7sc7p5t 18900 18360 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_69_0 asap7sc7p5t 18900 18630 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_70_0 asap7sc7p5t 18900 18900 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_71_0 asap7sc7p5t 18900 19170 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_72_0 asap7sc7p5t 18900 19440 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_73_0 asap7sc7p5t 18900 19710 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_74_0 asap7sc7p5t 18900 19980 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_75_0 asap7sc7p5t 18900 20250 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_76_0 asap7sc7p5t 18900 20520 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_77_0 asap7sc7p5t 18900 20790 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_78_0 asap7sc7p5t 18900 21060 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_79_0 asap7sc7p5t 18900 21330 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_80_0 asap7sc7p5t 18900 21600 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_81_0 asap7sc7p5t 18900 21870 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_82_0 asap7sc7p5t 18900 22140 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_83_0 asap7sc7p5t 18900 22410 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_84_0 asap7sc7p5t 18900 22680 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_85_0 asap7sc7p5t 18900 22950 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_86_0 asap7sc7p5t 18900 23220 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_87_0 asap7sc7p5t 18900 23490 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_88_0 asap7sc7p5t 18900 23760 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_89_0 asap7sc7p5t 18900 24030 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_90_0 asap7sc7p5t 18900 24300 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_91_0 asap7sc7p5t 18900 24570 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_92_0 asap7sc7p5t 18900 24840 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_93_0 asap7sc7p5t 18900 25110 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_94_0 asap7sc7p5t 18900 25380 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_95_0 asap7sc7p5t 18900 25650 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_96_0 asap7sc7p5t 18900 25920 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_97_0 asap7sc7p5t 18900 26190 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_98_0 asap7sc7p5t 18900 26460 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_99_0 asap7sc7p5t 18900 26730 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_100_0 asap7sc7p5t 18900 27000 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_101_0 asap7sc7p5t 18900 27270 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_102_0 asap7sc7p5t 18900 27540 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_103_0 asap7sc7p5t 18900 27810 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_104_0 asap7sc7p5t 18900 28080 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_105_0 asap7sc7p5t 18900 28350 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_106_0 asap7sc7p5t 18900 28620 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_107_0 asap7sc7p5t 18900 28890 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_108_0 asap7sc7p5t 18900 29160 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_109_0 asap7sc7p5t 18900 29430 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_110_0 asap7sc7p5t 18900 29700 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_111_0 asap7sc7p5t 18900 29970 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_112_0 asap7sc7p5t 18900 30240 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_113_0 asap7sc7p5t 18900 30510 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_114_0 asap7sc7p5t 18900 30780 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_115_0 asap7sc7p5t 18900 31050 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_116_0 asap7sc7p5t 18900 31320 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_117_0 asap7sc7p5t 18900 31590 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_118_0 asap7sc7p5t 18900 31860 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_119_0 asap7sc7p5t 18900 32130 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_120_0 asap7sc7p5t 18900 32400 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_121_0 asap7sc7p5t 18900 32670 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_122_0 asap7sc7p5t 18900 32940 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_123_0 asap7sc7p5t 18900 33210 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_124_0 asap7sc7p5t 18900 33480 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_125_0 asap7sc7p5t 18900 33750 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_126_0 asap7sc7p5t 18900 34020 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_127_0 asap7sc7p5t 18900 34290 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_128_0 asap7sc7p5t 18900 34560 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_129_0 asap7sc7p5t 18900 34830 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_130_0 asap7sc7p5t 18900 35100 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_131_0 asap7sc7p5t 18900 35370 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_132_0 asap7sc7p5t 18900 35640 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_133_0 asap7sc7p5t 18900 35910 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_134_0 asap7sc7p5t 18900 36180 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_135_0 asap7sc7p5t 18900 36450 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_136_0 asap7sc7p5t 18900 36720 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_137_0 asap7sc7p5t 18900 36990 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_138_0 asap7sc7p5t 18900 37260 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_139_0 asap7sc7p5t 18900 37530 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_140_0 asap7sc7p5t 18900 37800 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_141_0 asap7sc7p5t 18900 38070 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_142_0 asap7sc7p5t 18900 38340 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_143_0 asap7sc7p5t 18900 38610 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_144_0 asap7sc7p5t 18900 38880 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_145_0 asap7sc7p5t 18900 39150 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_146_0 asap7sc7p5t 18900 39420 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_147_0 asap7sc7p5t 18900 39690 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_148_0 asap7sc7p5t 18900 39960 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_149_0 asap7sc7p5t 18900 40230 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_150_0 asap7sc7p5t 18900 40500 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_151_0 asap7sc7p5t 18900 40770 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_152_0 asap7sc7p5t 18900 41040 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_153_0 asap7sc7p5t 18900 41310 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_154_0 asap7sc7p5t 18900 41580 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_155_0 asap7sc7p5t 18900 41850 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_156_0 asap7sc7p5t 18900 42120 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_157_0 asap7sc7p5t 18900 42390 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_158_0 asap7sc7p5t 18900 42660 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_159_0 asap7sc7p5t 18900 42930 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_160_0 asap7sc7p5t 18900 43200 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_161_0 asap7sc7p5t 18900 43470 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_162_0 asap7sc7p5t 18900 43740 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_163_0 asap7sc7p5t 18900 44010 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_164_0 asap7sc7p5t 18900 44280 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_165_0 asap7sc7p5t 18900 44550 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_166_0 asap7sc7p5t 18900 44820 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_167_0 asap7sc7p5t 18900 45090 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_168_0 asap7sc7p5t 18900 45360 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_169_0 asap7sc7p5t 18900 45630 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_170_0 asap7sc7p5t 18900 45900 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_171_0 asap7sc7p5t 18900 46170 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_172_0 asap7sc7p5t 18900 46440 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_173_0 asap7sc7p5t 18900 46710 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_174_0 asap7sc7p5t 18900 46980 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_175_0 asap7sc7p5t 18900 47250 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_176_0 asap7sc7p5t 18900 47520 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_177_0 asap7sc7p5t 18900 47790 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_178_0 asap7sc7p5t 18900 48060 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_179_0 asap7sc7p5t 18900 48330 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_180_0 asap7sc7p5t 18900 48600 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_181_0 asap7sc7p5t 18900 48870 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_182_0 asap7sc7p5t 18900 49140 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_183_0 asap7sc7p5t 18900 49410 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_184_0 asap7sc7p5t 18900 49680 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_185_0 asap7sc7p5t 18900 49950 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_186_0 asap7sc7p5t 18900 50220 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_187_0 asap7sc7p5t 18900 50490 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_188_0 asap7sc7p5t 18900 50760 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_189_0 asap7sc7p5t 18900 51030 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_190_0 asap7sc7p5t 18900 51300 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_191_0 asap7sc7p5t 18900 51570 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_192_0 asap7sc7p5t 18900 51840 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_193_0 asap7sc7p5t 18900 52110 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_194_0 asap7sc7p5t 18900 52380 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_195_0 asap7sc7p5t 18900 52650 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_196_0 asap7sc7p5t 18900 52920 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_197_0 asap7sc7p5t 18900 53190 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_198_0 asap7sc7p5t 18900 53460 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_199_0 asap7sc7p5t 18900 53730 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_200_0 asap7sc7p5t 18900 54000 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_201_0 asap7sc7p5t 18900 54270 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_202_0 asap7sc7p5t 18900 54540 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_203_0 asap7sc7p5t 18900 54810 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_204_0 asap7sc7p5t 18900 55080 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_205_0 asap7sc7p5t 18900 55350 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_206_0 asap7sc7p5t 18900 55620 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_207_0 asap7sc7p5t 18900 55890 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_208_0 asap7sc7p5t 18900 56160 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_209_0 asap7sc7p5t 18900 56430 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_210_0 asap7sc7p5t 18900 56700 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_211_0 asap7sc7p5t 18900 56970 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_212_0 asap7sc7p5t 18900 57240 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_213_0 asap7sc7p5t 18900 57510 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_214_0 asap7sc7p5t 18900 57780 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_215_0 asap7sc7p5t 18900 58050 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_216_0 asap7sc7p5t 18900 58320 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_217_0 asap7sc7p5t 18900 58590 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_218_0 asap7sc7p5t 18900 58860 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_219_0 asap7sc7p5t 18900 59130 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_220_0 asap7sc7p5t 18900 59400 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_221_0 asap7sc7p5t 18900 59670 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_222_0 asap7sc7p5t 18900 59940 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_223_0 asap7sc7p5t 18900 60210 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_224_0 asap7sc7p5t 18900 60480 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_225_0 asap7sc7p5t 18900 60750 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_226_0 asap7sc7p5t 18900 61020 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_227_0 asap7sc7p5t 18900 61290 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_228_0 asap7sc7p5t 18900 61560 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_229_0 asap7sc7p5t 18900 61830 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_230_0 asap7sc7p5t 18900 62100 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_231_0 asap7sc7p5t 18900 62370 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_232_0 asap7sc7p5t 18900 62640 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_233_0 asap7sc7p5t 18900 62910 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_234_0 asap7sc7p5t 18900 63180 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_235_0 asap7sc7p5t 18900 63450 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_236_0 asap7sc7p5t 18900 63720 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_237_0 asap7sc7p5t 18900 63990 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_238_0 asap7sc7p5t 18900 64260 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_239_0 asap7sc7p5t 18900 64530 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_240_0 asap7sc7p5t 18900 64800 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_241_0 asap7sc7p5t 18900 65070 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_242_0 asap7sc7p5t 18900 65340 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_243_0 asap7sc7p5t 18900 65610 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_244_0 asap7sc7p5t 18900 65880 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_245_0 asap7sc7p5t 18900 66150 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_246_0 asap7sc7p5t 18900 66420 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_247_0 asap7sc7p5t 18900 66690 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_248_0 asap7sc7p5t 18900 66960 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_249_0 asap7sc7p5t 18900 67230 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_250_0 asap7sc7p5t 18900 67500 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_251_0 asap7sc7p5t 18900 67770 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_252_0 asap7sc7p5t 18900 68040 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_253_0 asap7sc7p5t 18900 68310 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_254_0 asap7sc7p5t 18900 68580 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_255_0 asap7sc7p5t 18900 68850 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_256_0 asap7sc7p5t 18900 69120 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_257_0 asap7sc7p5t 18900 69390 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_258_0 asap7sc7p5t 18900 69660 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_259_0 asap7sc7p5t 18900 69930 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_260_0 asap7sc7p5t 18900 70200 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_261_0 asap7sc7p5t 18900 70470 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_262_0 asap7sc7p5t 18900 70740 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_263_0 asap7sc7p5t 18900 71010 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_264_0 asap7sc7p5t 18900 71280 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_265_0 asap7sc7p5t 18900 71550 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_266_0 asap7sc7p5t 18900 71820 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_267_0 asap7sc7p5t 18900 72090 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_268_0 asap7sc7p5t 18900 72360 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_269_0 asap7sc7p5t 18900 72630 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_270_0 asap7sc7p5t 18900 72900 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_271_0 asap7sc7p5t 18900 73170 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_272_0 asap7sc7p5t 18900 73440 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_273_0 asap7sc7p5t 18900 73710 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_274_0 asap7sc7p5t 18900 73980 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_275_0 asap7sc7p5t 18900 74250 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_276_0 asap7sc7p5t 18900 74520 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_277_0 asap7sc7p5t 18900 74790 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_278_0 asap7sc7p5t 18900 75060 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_279_0 asap7sc7p5t 18900 75330 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_280_0 asap7sc7p5t 18900 75600 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_281_0 asap7sc7p5t 18900 75870 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_282_0 asap7sc7p5t 18900 76140 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_283_0 asap7sc7p5t 18900 76410 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_284_0 asap7sc7p5t 18900 76680 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_285_0 asap7sc7p5t 18900 76950 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_286_0 asap7sc7p5t 18900 77220 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_287_0 asap7sc7p5t 18900 77490 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_288_0 asap7sc7p5t 18900 77760 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_289_0 asap7sc7p5t 18900 78030 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_290_0 asap7sc7p5t 18900 78300 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_291_0 asap7sc7p5t 18900 78570 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_292_0 asap7sc7p5t 18900 78840 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_293_0 asap7sc7p5t 18900 79110 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_294_0 asap7sc7p5t 18900 79380 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_295_0 asap7sc7p5t 18900 79650 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_296_0 asap7sc7p5t 18900 79920 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_297_0 asap7sc7p5t 18900 80190 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_298_0 asap7sc7p5t 18900 80460 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_299_0 asap7sc7p5t 18900 80730 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_300_0 asap7sc7p5t 18900 81000 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_301_0 asap7sc7p5t 18900 81270 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_302_0 asap7sc7p5t 18900 81540 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_303_0 asap7sc7p5t 18900 81810 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_304_0 asap7sc7p5t 18900 82080 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_304_1 asap7sc7p5t 44820 82080 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_304_2 asap7sc7p5t 81108 82080 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_305_0 asap7sc7p5t 18900 82350 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_305_1 asap7sc7p5t 44820 82350 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_305_2 asap7sc7p5t 81108 82350 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_306_0 asap7sc7p5t 18900 82620 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_306_1 asap7sc7p5t 44820 82620 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_306_2 asap7sc7p5t 81108 82620 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_307_0 asap7sc7p5t 18900 82890 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_307_1 asap7sc7p5t 44820 82890 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_307_2 asap7sc7p5t 81108 82890 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_308_0 asap7sc7p5t 18900 83160 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_308_1 asap7sc7p5t 44820 83160 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_308_2 asap7sc7p5t 81108 83160 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_309_0 asap7sc7p5t 18900 83430 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_309_1 asap7sc7p5t 44820 83430 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_309_2 asap7sc7p5t 81108 83430 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_310_0 asap7sc7p5t 18900 83700 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_310_1 asap7sc7p5t 44820 83700 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_310_2 asap7sc7p5t 81108 83700 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_311_0 asap7sc7p5t 18900 83970 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_311_1 asap7sc7p5t 44820 83970 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_311_2 asap7sc7p5t 81108 83970 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_312_0 asap7sc7p5t 18900 84240 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_312_1 asap7sc7p5t 44820 84240 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_312_2 asap7sc7p5t 81108 84240 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_313_0 asap7sc7p5t 18900 84510 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_313_1 asap7sc7p5t 44820 84510 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_313_2 asap7sc7p5t 81108 84510 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_314_0 asap7sc7p5t 18900 84780 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_314_1 asap7sc7p5t 44820 84780 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_314_2 asap7sc7p5t 81108 84780 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_315_0 asap7sc7p5t 18900 85050 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_315_1 asap7sc7p5t 44820 85050 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_315_2 asap7sc7p5t 81108 85050 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_316_0 asap7sc7p5t 18900 85320 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_316_1 asap7sc7p5t 44820 85320 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_316_2 asap7sc7p5t 81108 85320 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_317_0 asap7sc7p5t 18900 85590 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_317_1 asap7sc7p5t 44820 85590 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_317_2 asap7sc7p5t 81108 85590 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_318_0 asap7sc7p5t 18900 85860 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_318_1 asap7sc7p5t 44820 85860 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_318_2 asap7sc7p5t 81108 85860 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_319_0 asap7sc7p5t 18900 86130 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_319_1 asap7sc7p5t 44820 86130 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_319_2 asap7sc7p5t 81108 86130 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_320_0 asap7sc7p5t 18900 86400 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_320_1 asap7sc7p5t 44820 86400 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_320_2 asap7sc7p5t 81108 86400 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_321_0 asap7sc7p5t 18900 86670 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_321_1 asap7sc7p5t 44820 86670 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_321_2 asap7sc7p5t 81108 86670 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_322_0 asap7sc7p5t 18900 86940 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_322_1 asap7sc7p5t 44820 86940 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_322_2 asap7sc7p5t 81108 86940 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_323_0 asap7sc7p5t 18900 87210 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_323_1 asap7sc7p5t 44820 87210 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_323_2 asap7sc7p5t 81108 87210 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_324_0 asap7sc7p5t 18900 87480 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_324_1 asap7sc7p5t 44820 87480 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_324_2 asap7sc7p5t 81108 87480 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_325_0 asap7sc7p5t 18900 87750 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_325_1 asap7sc7p5t 44820 87750 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_325_2 asap7sc7p5t 81108 87750 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_326_0 asap7sc7p5t 18900 88020 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_326_1 asap7sc7p5t 44820 88020 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_326_2 asap7sc7p5t 81108 88020 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_327_0 asap7sc7p5t 18900 88290 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_327_1 asap7sc7p5t 44820 88290 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_327_2 asap7sc7p5t 81108 88290 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_328_0 asap7sc7p5t 18900 88560 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_328_1 asap7sc7p5t 44820 88560 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_328_2 asap7sc7p5t 81108 88560 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_329_0 asap7sc7p5t 18900 88830 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_329_1 asap7sc7p5t 44820 88830 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_329_2 asap7sc7p5t 81108 88830 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_330_0 asap7sc7p5t 18900 89100 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_330_1 asap7sc7p5t 44820 89100 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_330_2 asap7sc7p5t 81108 89100 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_331_0 asap7sc7p5t 18900 89370 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_331_1 asap7sc7p5t 44820 89370 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_331_2 asap7sc7p5t 81108 89370 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_332_0 asap7sc7p5t 18900 89640 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_332_1 asap7sc7p5t 44820 89640 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_332_2 asap7sc7p5t 81108 89640 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_333_0 asap7sc7p5t 18900 89910 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_333_1 asap7sc7p5t 44820 89910 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_333_2 asap7sc7p5t 81108 89910 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_334_0 asap7sc7p5t 18900 90180 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_334_1 asap7sc7p5t 44820 90180 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_334_2 asap7sc7p5t 81108 90180 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_335_0 asap7sc7p5t 18900 90450 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_335_1 asap7sc7p5t 44820 90450 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_335_2 asap7sc7p5t 81108 90450 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_336_0 asap7sc7p5t 18900 90720 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_336_1 asap7sc7p5t 44820 90720 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_336_2 asap7sc7p5t 81108 90720 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_337_0 asap7sc7p5t 18900 90990 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_337_1 asap7sc7p5t 44820 90990 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_337_2 asap7sc7p5t 81108 90990 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_338_0 asap7sc7p5t 18900 91260 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_338_1 asap7sc7p5t 44820 91260 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_338_2 asap7sc7p5t 81108 91260 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_339_0 asap7sc7p5t 18900 91530 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_339_1 asap7sc7p5t 44820 91530 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_339_2 asap7sc7p5t 81108 91530 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_340_0 asap7sc7p5t 18900 91800 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_340_1 asap7sc7p5t 44820 91800 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_340_2 asap7sc7p5t 81108 91800 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_341_0 asap7sc7p5t 18900 92070 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_341_1 asap7sc7p5t 44820 92070 FS DO 321 BY 1 STEP 54 0 ;
ROW ROW_341_2 asap7sc7p5t 81108 92070 FS DO 129 BY 1 STEP 54 0 ;
ROW ROW_342_0 asap7sc7p5t 18900 92340 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_342_1 asap7sc7p5t 44820 92340 N DO 321 BY 1 STEP 54 0 ;
ROW ROW_342_2 asap7sc7p5t 81108 92340 N DO 129 BY 1 STEP 54 0 ;
ROW ROW_343_0 asap7sc7p5t 18900 92610 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_344_0 asap7sc7p5t 18900 92880 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_345_0 asap7sc7p5t 18900 93150 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_346_0 asap7sc7p5t 18900 93420 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_347_0 asap7sc7p5t 18900 93690 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_348_0 asap7sc7p5t 18900 93960 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_349_0 asap7sc7p5t 18900 94230 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_350_0 asap7sc7p5t 18900 94500 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_351_0 asap7sc7p5t 18900 94770 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_352_0 asap7sc7p5t 18900 95040 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_353_0 asap7sc7p5t 18900 95310 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_354_0 asap7sc7p5t 18900 95580 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_355_0 asap7sc7p5t 18900 95850 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_356_0 asap7sc7p5t 18900 96120 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_357_0 asap7sc7p5t 18900 96390 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_358_0 asap7sc7p5t 18900 96660 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_359_0 asap7sc7p5t 18900 96930 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_360_0 asap7sc7p5t 18900 97200 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_361_0 asap7sc7p5t 18900 97470 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_362_0 asap7sc7p5t 18900 97740 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_363_0 asap7sc7p5t 18900 98010 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_364_0 asap7sc7p5t 18900 98280 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_365_0 asap7sc7p5t 18900 98550 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_366_0 asap7sc7p5t 18900 98820 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_367_0 asap7sc7p5t 18900 99090 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_368_0 asap7sc7p5t 18900 99360 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_369_0 asap7sc7p5t 18900 99630 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_370_0 asap7sc7p5t 18900 99900 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_371_0 asap7sc7p5t 18900 100170 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_372_0 asap7sc7p5t 18900 100440 N DO 1281 BY 1 STEP 54 0 ;
ROW ROW_373_0 asap7sc7p5t 18900 100710 FS DO 1281 BY 1 STEP 54 0 ;
ROW ROW_halo asap7sc7p5t 43200 86400 N DO 40 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2228 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2103 STEP 48 LAYER M4 ;
COMPONENTS 70 ;
    - u_value_way0 fakeram_256x128 + FIXED ( 0 15120 ) FN ;
    - u_value_way1 fakeram_256x128 + FIXED ( 90234 15120 ) N ;
    - u_tag_way0 fakeram7_64x28 + FIXED ( 28026 84240 ) FN ;
    - u_tag_way1 fakeram7_64x28 + FIXED ( 64314 84240 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 2700 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 3240 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 20000 3780 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 22700 2700 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 23240 2700 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 23240 3240 ) N ;
    - chain1_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 23240 3780 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 25940 2700 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 26480 2700 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 26480 3240 ) N ;
    - chain2_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 26480 3780 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 29180 2700 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 29720 2700 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 29720 3240 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 29720 3780 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 32420 2700 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 32960 2700 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 32960 3240 ) N ;
    - chain4_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 32960 3780 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 35660 2700 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 36200 2700 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 36200 3240 ) N ;
    - chain5_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 36200 3780 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 38900 2700 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 39440 2700 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 39440 3240 ) N ;
    - chain6_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 39440 3780 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 42140 2700 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 42680 2700 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 42680 3240 ) N ;
    - chain7_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 42680 3780 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 45380 2700 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 45920 2700 ) N ;
    - chain8_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 45920 3240 ) N ;
    - chain8_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 45920 3780 ) N ;
    - scan_out_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 48620 2700 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 49160 2700 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 49160 3240 ) N ;
    - chain9_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 49160 3780 ) N ;
    - scan_out_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 51860 2700 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 52400 2700 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 52400 3240 ) N ;
    - chain10_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 52400 3780 ) N ;
    - scan_out_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 55100 2700 ) N ;
    - chain11_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 55640 2700 ) N ;
    - chain11_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 55640 3240 ) N ;
    - chain11_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 55640 3780 ) N ;
    - scan_out_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 58340 2700 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 58880 2700 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 58880 3240 ) N ;
    - chain12_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 58880 3780 ) N ;
    - scan_out_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 61580 2700 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 62120 2700 ) N ;
    - chain13_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 62120 3240 ) N ;
    - chain13_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 62120 3780 ) N ;
    - scan_out_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 64820 2700 ) N ;
    - chain14_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 65360 2700 ) N ;
    - chain14_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 65360 3240 ) N ;
    - chain14_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 65360 3780 ) N ;
    - scan_out_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 68060 2700 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 68600 2700 ) N ;
    - chain15_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 68600 3240 ) N ;
    - chain15_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 68600 3780 ) N ;
    - scan_out_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 71300 2700 ) N ;
    - spare_compare_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 40500 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 62160 40500 ) N ;
END COMPONENTS
PINS 37 ;
    - ret_valid + NET ret_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 51468 100884 ) N ;
    - ret_ready + NET ret_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 52476 100884 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 53484 96 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 50508 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 56508 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 19788 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 20220 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 23052 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 23436 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 26268 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 26700 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 29532 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 29916 96 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 32748 96 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 33180 96 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 36012 96 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 36396 96 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 39228 96 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 39660 96 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 42492 96 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 42876 96 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 45708 96 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 46140 96 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 48972 96 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 49356 96 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 52188 96 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 52620 96 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 55452 96 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 55836 96 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 58668 96 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 59100 96 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 61932 96 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 62316 96 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 65148 96 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 65580 96 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 68412 96 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 68796 96 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 82 ;
    - chain0_flop0_si ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_flop1_si ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop2_si ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_0_a ( chain0_flop2 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_flop0_si ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_flop1_si ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_flop2_si ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_1_a ( chain1_flop2 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2_flop0_si ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_flop1_si ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop2_si ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_2_a ( chain2_flop2 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3_flop0_si ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_flop1_si ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop2_si ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_3_a ( chain3_flop2 QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain4_flop0_si ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_flop1_si ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_flop2_si ( chain4_flop1 QN ) ( chain4_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_4_a ( chain4_flop2 QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain5_flop0_si ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_flop1_si ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_flop2_si ( chain5_flop1 QN ) ( chain5_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_5_a ( chain5_flop2 QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain6_flop0_si ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_flop1_si ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_flop2_si ( chain6_flop1 QN ) ( chain6_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_6_a ( chain6_flop2 QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain7_flop0_si ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_flop1_si ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_flop2_si ( chain7_flop1 QN ) ( chain7_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_7_a ( chain7_flop2 QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - chain8_flop0_si ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - chain8_flop1_si ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - chain8_flop2_si ( chain8_flop1 QN ) ( chain8_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_8_a ( chain8_flop2 QN ) ( scan_out_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - chain9_flop0_si ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - chain9_flop1_si ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - chain9_flop2_si ( chain9_flop1 QN ) ( chain9_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_9_a ( chain9_flop2 QN ) ( scan_out_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out_buffer_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - chain10_flop0_si ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - chain10_flop1_si ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - chain10_flop2_si ( chain10_flop1 QN ) ( chain10_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_10_a ( chain10_flop2 QN ) ( scan_out_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out_buffer_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - chain11_flop0_si ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - chain11_flop1_si ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_flop2_si ( chain11_flop1 QN ) ( chain11_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_11_a ( chain11_flop2 QN ) ( scan_out_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out_buffer_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - chain12_flop0_si ( PIN scan_in[12] ) ( chain12_flop0 SI ) + USE SIGNAL ;
    - chain12_flop1_si ( chain12_flop0 QN ) ( chain12_flop1 SI ) + USE SIGNAL ;
    - chain12_flop2_si ( chain12_flop1 QN ) ( chain12_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_12_a ( chain12_flop2 QN ) ( scan_out_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out_buffer_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - chain13_flop0_si ( PIN scan_in[13] ) ( chain13_flop0 SI ) + USE SIGNAL ;
    - chain13_flop1_si ( chain13_flop0 QN ) ( chain13_flop1 SI ) + USE SIGNAL ;
    - chain13_flop2_si ( chain13_flop1 QN ) ( chain13_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_13_a ( chain13_flop2 QN ) ( scan_out_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out_buffer_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - chain14_flop0_si ( PIN scan_in[14] ) ( chain14_flop0 SI ) + USE SIGNAL ;
    - chain14_flop1_si ( chain14_flop0 QN ) ( chain14_flop1 SI ) + USE SIGNAL ;
    - chain14_flop2_si ( chain14_flop1 QN ) ( chain14_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_14_a ( chain14_flop2 QN ) ( scan_out_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out_buffer_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - chain15_flop0_si ( PIN scan_in[15] ) ( chain15_flop0 SI ) + USE SIGNAL ;
    - chain15_flop1_si ( chain15_flop0 QN ) ( chain15_flop1 SI ) + USE SIGNAL ;
    - chain15_flop2_si ( chain15_flop1 QN ) ( chain15_flop2 SI ) + USE SIGNAL ;
    - scan_out_buffer_15_a ( chain15_flop2 QN ) ( scan_out_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out_buffer_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain4_flop2 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain5_flop2 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain6_flop2 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain7_flop2 SE ) ( chain8_flop0 SE ) ( chain8_flop1 SE ) ( chain8_flop2 SE ) ( chain9_flop0 SE ) ( chain9_flop1 SE ) ( chain9_flop2 SE ) ( chain10_flop0 SE ) ( chain10_flop1 SE ) ( chain10_flop2 SE ) ( chain11_flop0 SE ) ( chain11_flop1 SE ) ( chain11_flop2 SE ) ( chain12_flop0 SE ) ( chain12_flop1 SE ) ( chain12_flop2 SE ) ( chain13_flop0 SE ) ( chain13_flop1 SE ) ( chain13_flop2 SE ) ( chain14_flop0 SE ) ( chain14_flop1 SE ) ( chain14_flop2 SE ) ( chain15_flop0 SE ) ( chain15_flop1 SE ) ( chain15_flop2 SE ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0 L ) ( spare_compare_0 D ) ( spare_compare_0 SI ) ( spare_compare_0 SE ) + USE SIGNAL ;
END NETS
END DESIGN
