# Start of the metal-only change check: the ECO start with a routed clock net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 103 ;
- u_0 BUFx2_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
- u_1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_2 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_3 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_4 BUFx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- u_5 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- u_6 BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
- u_7 BUFx2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
- u_8 BUFx2_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
- u_9 BUFx2_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
- u_10 BUFx2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
- u_11 BUFx2_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
- u_12 BUFx2_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
- u_13 BUFx2_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
- u_14 BUFx2_ASAP7_75t_L + PLACED ( 15120 1080 ) N ;
- u_15 BUFx2_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
- u_16 BUFx2_ASAP7_75t_L + PLACED ( 17280 1080 ) N ;
- u_17 BUFx2_ASAP7_75t_L + PLACED ( 18360 1080 ) N ;
- u_18 BUFx2_ASAP7_75t_L + PLACED ( 19440 1080 ) N ;
- u_19 BUFx2_ASAP7_75t_L + PLACED ( 20520 1080 ) N ;
- u_20 BUFx2_ASAP7_75t_L + PLACED ( 21600 1080 ) N ;
- u_21 BUFx2_ASAP7_75t_L + PLACED ( 22680 1080 ) N ;
- u_22 BUFx2_ASAP7_75t_L + PLACED ( 23760 1080 ) N ;
- u_23 BUFx2_ASAP7_75t_L + PLACED ( 24840 1080 ) N ;
- u_24 BUFx2_ASAP7_75t_L + PLACED ( 25920 1080 ) N ;
- u_25 BUFx2_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
- u_26 BUFx2_ASAP7_75t_L + PLACED ( 28080 1080 ) N ;
- u_27 BUFx2_ASAP7_75t_L + PLACED ( 29160 1080 ) N ;
- u_28 BUFx2_ASAP7_75t_L + PLACED ( 30240 1080 ) N ;
- u_29 BUFx2_ASAP7_75t_L + PLACED ( 31320 1080 ) N ;
- u_30 BUFx2_ASAP7_75t_L + PLACED ( 32400 1080 ) N ;
- u_31 BUFx2_ASAP7_75t_L + PLACED ( 33480 1080 ) N ;
- u_32 BUFx2_ASAP7_75t_L + PLACED ( 34560 1080 ) N ;
- u_33 BUFx2_ASAP7_75t_L + PLACED ( 35640 1080 ) N ;
- u_34 BUFx2_ASAP7_75t_L + PLACED ( 36720 1080 ) N ;
- u_35 BUFx2_ASAP7_75t_L + PLACED ( 37800 1080 ) N ;
- u_36 BUFx2_ASAP7_75t_L + PLACED ( 38880 1080 ) N ;
- u_37 BUFx2_ASAP7_75t_L + PLACED ( 39960 1080 ) N ;
- u_38 BUFx2_ASAP7_75t_L + PLACED ( 41040 1080 ) N ;
- u_39 BUFx2_ASAP7_75t_L + PLACED ( 42120 1080 ) N ;
- u_40 BUFx2_ASAP7_75t_L + PLACED ( 0 2160 ) N ;
- u_41 BUFx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- u_42 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_43 BUFx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
- u_44 BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
- u_45 BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- u_46 BUFx2_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
- u_47 BUFx2_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
- u_48 BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- u_49 BUFx2_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
- u_50 BUFx2_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
- u_51 BUFx2_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
- u_52 BUFx2_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
- u_53 BUFx2_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- u_54 BUFx2_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
- u_55 BUFx2_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- u_56 BUFx2_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
- u_57 BUFx2_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
- u_58 BUFx2_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
- u_59 BUFx2_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
- u_60 BUFx2_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
- u_61 BUFx2_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
- u_62 BUFx2_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
- u_63 BUFx2_ASAP7_75t_L + PLACED ( 24840 2160 ) N ;
- u_64 BUFx2_ASAP7_75t_L + PLACED ( 25920 2160 ) N ;
- u_65 BUFx2_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
- u_66 BUFx2_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
- u_67 BUFx2_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
- u_68 BUFx2_ASAP7_75t_L + PLACED ( 30240 2160 ) N ;
- u_69 BUFx2_ASAP7_75t_L + PLACED ( 31320 2160 ) N ;
- u_70 BUFx2_ASAP7_75t_L + PLACED ( 32400 2160 ) N ;
- u_71 BUFx2_ASAP7_75t_L + PLACED ( 33480 2160 ) N ;
- u_72 BUFx2_ASAP7_75t_L + PLACED ( 34560 2160 ) N ;
- u_73 BUFx2_ASAP7_75t_L + PLACED ( 35640 2160 ) N ;
- u_74 BUFx2_ASAP7_75t_L + PLACED ( 36720 2160 ) N ;
- u_75 BUFx2_ASAP7_75t_L + PLACED ( 37800 2160 ) N ;
- u_76 BUFx2_ASAP7_75t_L + PLACED ( 38880 2160 ) N ;
- u_77 BUFx2_ASAP7_75t_L + PLACED ( 39960 2160 ) N ;
- u_78 BUFx2_ASAP7_75t_L + PLACED ( 41040 2160 ) N ;
- u_79 BUFx2_ASAP7_75t_L + PLACED ( 42120 2160 ) N ;
- u_80 BUFx2_ASAP7_75t_L + PLACED ( 0 3240 ) N ;
- u_81 BUFx2_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
- u_82 BUFx2_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
- u_83 BUFx2_ASAP7_75t_L + PLACED ( 3240 3240 ) N ;
- u_84 BUFx2_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
- u_85 BUFx2_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
- u_86 BUFx2_ASAP7_75t_L + PLACED ( 6480 3240 ) N ;
- u_87 BUFx2_ASAP7_75t_L + PLACED ( 7560 3240 ) N ;
- u_88 BUFx2_ASAP7_75t_L + PLACED ( 8640 3240 ) N ;
- u_89 BUFx2_ASAP7_75t_L + PLACED ( 9720 3240 ) N ;
- u_90 BUFx2_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
- u_91 BUFx2_ASAP7_75t_L + PLACED ( 11880 3240 ) N ;
- u_92 BUFx2_ASAP7_75t_L + PLACED ( 12960 3240 ) N ;
- u_93 BUFx2_ASAP7_75t_L + PLACED ( 14040 3240 ) N ;
- u_94 BUFx2_ASAP7_75t_L + PLACED ( 15120 3240 ) N ;
- u_95 BUFx2_ASAP7_75t_L + PLACED ( 16200 3240 ) N ;
- u_96 BUFx2_ASAP7_75t_L + PLACED ( 17280 3240 ) N ;
- u_97 BUFx2_ASAP7_75t_L + PLACED ( 18360 3240 ) N ;
- u_98 BUFx2_ASAP7_75t_L + PLACED ( 19440 3240 ) N ;
- u_99 BUFx2_ASAP7_75t_L + PLACED ( 20520 3240 ) N ;
- r_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 10800 ) N ;
- r_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 10800 ) N ;
- u_ram fakeram7_64x256 + FIXED ( 30000 30000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 1000 0 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 2000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 60000 * ) ;
END SPECIALNETS
NETS 2 ;
- clk ( PIN clk ) ( r_0 CLK ) ( r_1 CLK ) + USE CLOCK
  + ROUTED M4 ( 1000 0 ) ( * 10900 ) M2_M1 ( 5500 * ) ( 10900 * ) ;
- data_in ( PIN data_in ) ( u_0 A ) ;
END NETS
END DESIGN
