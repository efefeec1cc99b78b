000000800
0f6890ef6
0fe940f66
004800a36
00bde05d8
0fd250f83
0fcdf0900
00111ff27
0fc6a0188
00aa2fe85
0f31ee506
0fdb6fb64
0f563079a
0fb28f155
0094c084c
0e1d8f79e
0025713dc
0f5c403e0
000cbe8aa
0098b197f
0fb05f837
0ec84f92c
0f8990dbc
020c6fd65
0fa740c89
0ee0004fe
00c1ef2f1
0f94905cf
001ebfad1
0f2aa05d9
01df2f7fc
00030fbfd
016f3fd2a
0fa950a61
0d826f74e
003dafe2d
012e201b8
00a8b0793
0f5cb0edf
0fc6f1492
0f04bf7ec
0f3d6ff46
0f4bae941
0ed790166
01584ea84
0efb00891
0174008c4
00a30f060
0eff80a50
00385f765
0ec19f9c7
00397ef30
0fe1201ae
0f71e0ca6
00cabfbe9
012fb0c4a
0f78900a9
00902ff56
0f278f4b1
0f0e2ed78
005d10432
0010f1b81
0032b0a69
0e9401565
0fd44efa5
0f612f05f
0fafb014a
0f9100e54
001fcf1ed
000be1172
0f7efff9d
000cb021c
00c7009c7
000e7f5fc
0005a0ba0
00a640c99
002a811f7
0f9000571
00d900c77
00f41fa72
0f5680b76
0e8640b94
0f6b200b9
00f770b7a
0e949ee11
0ede7f722
004e807f2
0fcea0294
00eb8098a
000110200
00904f78c
0ff8c0d0d
00dd5fd54
0063af663
0059def9f
000adf2e7
00bd2fe60
007710c19
00aa50872
0f6d4f988
0fa3ffb47
00fdcf6b9
0fa9af9a5
0fca9026a
0ff78fa41
0f06ded26
005e90f91
0107009ff
0eaed0f92
0fc731171
013bd026a
0f6870137
0f8e309f8
0fb5ef11a
014dbefd1
0f93e0965
0f322fc04
0ff0ff0b4
0fddfd9a5
008e01375
0f427faf0
0e7311720
0f178025e
00bfa06e1
0fae801e9
009a805b0
0f8360515
0f8ecf459
0f8e113c2
0f62e065c
0f5caf89a
00602f563
01316098a
00fafe98b
00ff3fb70
00bfefdfc
010aefac4
0152d0512
00383fcef
0fdbc0efe
0f2470c74
0fd820a78
0eeb1ebb8
00e86f351
0fd930f11
016210424
0f9240307
009fa0382
00f57fe64
01436ff63
0e033f934
0104c04b3
0fb6e2663
0f4f2f904
001bbfec3
008360528
000a1fb75
0f689f8cb
008dff1ad
003f60ddc
0000dff46
0f166186d
00ac0181f
0fb14f4fe
0f2c2fc32
0f17bfb40
00462fe91
0fc8007dc
0048ffd27
0f8990b93
0032d02d4
0f6b6012e
0044413e1
0f4671608
017141148
0fb06f012
0e6b5fbb8
0eb7f02b5
0f743fc80
0e64bf812
0fe57f874
00910f374
00283e8c7
00490068a
005d611e2
0fbabec1e
0f3bef2a6
0f218070e
0fc72f7ae
001f7144a
0f71007b3
0f198f8a5
0f52c04e2
0000f0b4a
00fd8f863
00adaf467
00288e1ab
0ff64e8f9
0ea9b0929
0fdd5fe47
0fad90116
0196111a1
01944faa7
00208fa6a
0029cff62
0f65ceffa
00886faad
0fbab0070
0f10a039a
002461c1a
00fef0a2c
0f738fa92
0eed5de18
005b7fd4e
0fb930b97
0f99e07eb
00a380dd9
0fe12f348
0efc40dd0
0e660fb06
0f422fbfb
004b6fdb8
0f990fd58
0f33ae572
0f46bf919
0fd33031d
0f7faf48e
01a89fcb2
0fd58f023
00e5df2bc
0f55ef31d
00a3bfa02
00047f5be
0fede0bad
005c8060e
0fb1016ce
0ff2a19f8
001adfeef
0fd00f9fc
0f3760747
00dcb08cd
0fc5b096d
0032414a8
00210107a
0f73bf161
00fec0108
0ef3802bf
00476fcc3
00065ff6d
002ee04b4
0f1390a3e
0075108c2
0fc8201b5
0151a0f45
00a58e2fe
00a490438
000840e7d
0e67b04e3
003f9f53a
0fce9f718
00e4af728
0fc29fe45
0052903a9
00d2a1789
00bd5f47d
0f915fc11
0f9130112
00878fd1c
01718f98d
0040c08d5
0fcf7f79a
00ecc0bad
00a24fadf
0e5cbfafa
0f7cc001f
0ffdd0605
00535f78d
00c3efe39
0e3b3e85d
00eacf14f
00fb6f20c
0fd5eef5b
006a41d90
0f38f0d9f
0ff2ad42f
0055ffb2c
00283f56b
01288e776
0ecb6e0e0
0087504d2
0169c05e9
0fbb1f4f6
0136c0aa4
00fc0f8e7
0f25d1192
003e2eefd
010fcf586
016390edc
0eac705f8
00617f80c
0f56a0b49
0f3c7ecc2
015c9f93c
0f4eb0869
009f602dd
0f6630853
0fd92ed9c
014fdf81d
0fbdef274
0fb690317
0fe0102d5
02c60f4b9
0fb12ff81
01079151c
0e61b0387
00a0a08a2
006ecee3b
018740d7f
01fd4f0c6
00a94f858
00391f70d
0ffff0ff0
0fea5ea68
024e4068c
0084ef846
0f5fd0acf
0def4f36b
0f43d0f49
00df207a3
0fb23fade
0f8331e82
0fe3a0187
0f7a50d16
0f11af6ba
0fdb917b6
010ee0b7e
0fe4bef38
007460524
0ff860d04
006f70fe9
0f2eeffbf
0fbac04d4
0fd070914
0f9100299
0027bfa8c
0065efd33
0fe88075f
0e709f6f1
01542fabf
00bb20979
0fcf101fa
00cbe090f
010f803e2
0fd4904e0
0ff3fff64
0039f18f2
000e6fd9a
0028af08f
0e755169c
0f855f747
00a39ff26
0fe5a06ad
00269019a
00173049a
005ae072a
0fc1907e2
0117903be
002d2fe98
0e60de541
00123ff39
0e5690622
01771e951
0efebe5a5
0fa5105ee
007affc0f
0008d048b
02140027c
00789f418
0079f0d80
0f656f802
0ebe2ffa9
0fe8b011b
0fcccfb66
0081f0f5a
0015c02fe
000cd09fd
0fd05ef34
0fbebf4fc
00444081f
010aefb99
0f7870c94
00483009a
00da2ff51
0116cfa7f
0081bfe3d
0f3fb1323
0fc5efaaa
010350923
00cc30317
0064dec92
0f6a6040e
0f2ae1ba2
0f330fd1e
001b0f3f2
0002afa78
0036f01eb
00c2dfecb
0ee560631
00ec50b95
0105608fa
018f10778
0032502a0
0f89f060a
0fa0be6b7
0f050fbd4
0009eff51
0f907f84a
00328051a
0f64afdc2
0f84100b6
00b53f114
0f57608f2
0f908f3c3
00b4d0a77
0ff8913f7
00b9a03d6
010060f5b
0faeefcf9
0ee82f69c
0f3fb0f58
007eafe33
00393090e
0040e007f
012c0f43c
0fafceb7b
011a4e60f
0fac016f1
01a0b0171
0f951e7f6
0ffce0dfe
0fa15f4f7
0108ee8e1
00c3ef21f
0f1d2fe61
00e05f9fe
0fcd70cd6
001660a3b
0fe6cee71
00404f57e
0fe08110b
00eb908f6
0004401b0
0fe46efa3
0f1d50a71
0fa5f0de9
0089b0626
00774196a
0d6edea57
007b6061c
0fa8908be
0f0160433
0fa8a03ab
02408fe1f
0fe0511f2
0129efbcd
0fc7e0c85
0fa37e88e
000c3e0f0
0f8c2f8a5
00f2cfb23
0fbfaf885
0fd89f6b8
00852034d
011150068
0ee3a0f08
0f63f1380
0039cea12
0e7dff953
0fd490c1f
0fd80fd15
0f93f064c
0f39c09ac
0f0091886
0fa8605b1
000d604a2
0fa60f358
0e08d06a8
00248e6d3
0f97af9ac
0fb2cec96
0fcf60423
0ef2c0975
0fdee105c
00550efd1
00f4efda2
0eec2e62f
001bbe20e
00ac7f759
0fb8d12ba
0024b0c6e
0ffb1f9e0
00a970b66
0f9e2fb61
0ed04e5c2
00dda10c2
0fc45efa9
0f51df7b9
0fd90f76a
004e2081f
002c7f379
0156b085f
00dc20907
8ff310031
10083fbc6
1027efa82
10076fef1
1fa51ffea
1fc0802b9
1ff6904ce
104d000c1
105bcff70
1fb9efc76
1ff2500a5
1fc2f001b
1f8c0011f
10196fd5b
10511fdd7
10abdfcb5
10298fe51
1fe130318
1fcd9040a
1fffc00cf
105f1ff9b
1ffc6f975
1ffc2fe7f
1042ffde8
1fb5a04b7
1027202b0
102f0ff8b
1046ffb30
1016cf9fe
1fe600127
1fa79fdf5
1fa460039
10031037a
1066ff9a1
105adfec2
10409fbba
1ffbb01a8
1f90d0220
1fdba017e
10100fdaa
10201f77f
100a4fe0b
10058fbec
1fdc80109
1fbe30756
1fdc00192
104e6fcdf
10280fc53
1fda1fc78
1fdfbfa98
1f9990144
1fe4b01af
10112fdb4
1047efcec
103f900c9
1feb5fa70
1fd960323
1fa72fee8
1fbf0fe6b
100e5f969
10273fa52
10437f88a
1fcdaff4e
1fc1b0453
1fe970492
103fc0118
104b2ffef
10126fdbb
1feb00005
1fdf502d8
1fd570246
1009a021b
100d6fed8
10510fec3
10435022e
1fd880523
1ffa70276
1ff7c0429
100e4030c
1fe61fcc4
10111fc58
1fed7fd2b
1f8da04a0
1002a052e
1ffe001ec
102d4053a
105d2fdb1
1fe17fdb6
1fbfe006b
1fbf503b2
1ff1b05f0
1ff02ff59
10537008b
1041c00cc
1009e00e4
1fecdfeee
1fae80383
1fe60ff52
104d0fd1c
1ff6df9d4
101a6facc
1fe59019b
1ff7d0204
100a80299
104990307
1046cff08
1fed2fc20
1fb83fe4f
100ecffc9
1f80902d2
1ffd90030
103fe019a
1035802b1
10150fe70
1fd4b05f4
1fc72fff6
1fc7e024e
1ff7efb9b
1ff40fcab
1032c014e
1fa37fd31
1fcdf00ea
102d6036c
102b00156
1037801b1
1037ff87f
100f2ff28
1fd87005f
1fc1c02b4
1fc8302b3
1035bfd89
105cf007b
1051b018f
1fe21ff33
1fcbb048a
1fbf90303
1fed1fec7
102c5fc8d
10009fbc7
1fd05fbb8
1fedc0189
1fd570604
1fe41022e
100e9ff20
1ff31fe12
1010ffa29
1fd0efcbe
1f84cfed0
1fd95ffd7
103f9fee0
103dbfeb6
102acfb3d
100cefae4
1fe61016a
1fa9102a9
1fa24011f
100eafdee
103dafb79
1030bf96b
101470142
1fc56032e
1fc6603c5
1ffbf0182
1033ffc57
10597fccc
1fc6dfefe
1f91cff51
1ff23031f
1ff140478
10660fe38
1086ffc45
10282ff33
1fc5101c6
1fe7d05db
1fc6000ac
1017e0358
10554f963
1042dfd0c
1ffccfbf8
1fcec0098
1fd8e039b
1ffc1ff54
10281ff0b
10290fdf6
1ff71fc6b
1fd28fd32
1fb3f0344
1fde0fedb
100eafd0d
10222fda3
10341fbd8
10065ff67
1fd52017a
1fc5b02f0
1faa7febc
1ff92fe57
10528fcc6
10046fea4
1fd5905aa
100aa044b
1faf60391
105df0006
103bdfc2d
1022bf9db
1fc36fd5a
1fb0bfe57
1fc200666
101c50093
10422fda1
105d2f8d3
1021aff33
1fd7a032c
1fccc0419
1fa94ffce
102e2ffe9
1027afbe8
1042900ed
1018dfedb
1f9eb025d
1fea2053f
1ff1efd76
100defcda
100f3fb76
1faf3fcbb
1ffa70253
1f97b017e
1fd030446
104d700f5
104acfe11
103a3fdc9
1fb9d00ec
1fd81040d
1fbdd036a
1fd580098
1022cfa1a
10083f851
1061cfd56
1fd0f0487
100280846
1ff710115
1014903e4
10227fc43
100b6fc02
1ff5afc56
1f94e00a3
1fadb0496
106b5fff3
105db02f0
106e8fcc1
1024601dd
1f7ee0366
1f9c0ff8f
1fcbe0192
10048fe01
10186fe5f
10573ff39
101800369
1fd65037d
1feb9036b
1fcc20294
10343fee8
102bdfa88
1fdd3fd36
1ff45fed6
1ff7703af
1fe08004f
103140156
101f2ffa9
1009ffebc
1ff38029c
1f9d8068a
1fbc8020b
1fe480023
102deff78
1ffccfc59
100effd2c
1fcf302ee
1fb560443
1fcb0053a
10588ffa7
104c7fac2
1fe9d015d
1fe210180
1fb3200bb
1ff0e0458
1034e0056
1063a006b
10257fc28
101e4fe14
1fdfb0425
1fb5c0247
1004c02ca
1020efe43
10259002a
1059eff42
1fde9ff43
1fe9b01fa
1ff52069e
10251038d
1009dfbba
103c4fada
1ffcafd94
1fdbc0026
1fdf305bd
1015f0606
10190fff1
109210203
101affaf6
1fd1c053e
1fd41fe9d
1f8500000
1ffa302cb
1025dfe1b
101de00e2
1ff6cfd84
1fc07ffdc
100830575
1fda1fe96
104c200a6
101a0fc55
1fe8bfd9f
100ab02f7
1fc760584
1ff3602e4
103380236
101740168
1078ffcb9
104b8fda1
1fdc00248
1fa8101fa
1fc66ff8d
103440047
10332fd87
101bd006f
1fc36fee0
1fc7904cd
10204fe63
103c70111
102f7fbc4
100aafdff
1fd39fd58
1fb45004a
1fc2c0505
1ffdb0287
1046dffea
10826fc9b
10409f9a5
1fcf30250
1fa0c0500
1fc83015b
10157008c
1038afbcf
1fe6ffdd2
1017cfccb
1fcf20341
1fc130241
1ff290152
102e3fe44
1014af7be
1015b0021
1ff0e0230
1fc06ff93
1ff1e06db
1046dfe94
104800323
1ff8dfb58
1ff72fea0
1fbde01fc
1fa6c015d
1fe9602ba
1011ffe76
1056dfec2
10873ff13
1fd8e0197
1fcb104ae
101a302c7
1fe95ff2a
104a1fa50
1ffb3fb2e
1fd96fdfd
1fcb70059
1fb7fffaf
101a9fd2d
10204ffee
107cefcda
10010ffde
1fe16016c
1feb204f8
1fc91056f
1028cfbbe
102f1fbf7
1ff77fe54
1fccdfdee
1006e04f0
1f92c0558
100c70439
102fafb98
1fe2dfc48
1fea8001c
1fd32ffb8
1fd1e0152
101ae031b
10227fee9
10506ff21
1003dfa09
1ff840176
1fd370009
1f962005b
1fe2602bb
10588f900
101aafc44
10158ffdf
1006f043f
1fcc00411
1fca70338
1ff430379
1000efb45
101c5fdfc
100cf0028
1fce4006f
1fffe0491
1ffea01b4
102ec0295
10630fc77
102ec013f
1fb4cffb7
1fcb7ff5f
1fbac03ae
100c7fcba
1011cfcaf
105efff24
1fdf9ff76
1ffaa051c
1fc11063a
1fe5401e6
104c9fe3a
1ffc9fd54
10338feb4
1fc83023a
1fc6b03b5
102000497
107c4003d
106280088
102caf9a4
1fd160250
1fc6f0125
1fc050639
1ff61ff9d
1040bfd8a
1058efff8
104a0fe78
1fd8f022d
1fda0074f
100f805ac
10054fee2
1ffe2fad0
1ff6af9a3
1fd9effb3
1fb700389
1ff8d05ad
100d703a7
10551fb00
10650fb8a
1ffc0fcbc
1f9bafefd
1f8460185
1fcfd007a
104edfe2b
101d4fed6
10569feac
1ff1afebc
1feb80769
1fdc10281
100fbffb9
1ffbefbdf
1fde6fae4
1ff1efea0
1ffce0240
1fc890317
1ff5707ea
10441020a
1066cfd8c
10120f8a6
1fbf3fe05
1fdaffe1a
1fc2a03e3
10046028a
104c7feef
10239fbf8
10008fdd2
1fd2f03c2
1fdd905ad
1fee30332
102c400f9
102a5f84e
101a2fca5
1fc89fc83
1faad063b
100850321
1027b008b
102f4fffe
117e8e73b
11391ea92
11158eb84
1106fec7f
11538ed12
1184ae7f1
11a42e762
11a9ae7b4
114c9ea7a
114ebecb6
11549ebad
91749e91a
101a8fa22
102a1f97c
102c7fbe8
1fe0801d4
1fa01047e
101760071
1054e0022
10744fa81
1fb5401a1
1fc83ff3b
1f63102cb
1faf2050d
103a4fedc
10581ff2d
10590faac
1fc10fc52
1fc60077b
1f93b0913
1ffcc012a
10186fd6c
103ebfbc5
1fef9fe01
1fd5202c7
1fe8106e1
1032802d1
1059b0184
109e2fca8
10101fb36
1fc64004a
1fcf7ffb5
1f8e301db
1feadfeb1
10509fd72
103aff8af
10038ffcc
1fdfd0072
1fe2b070c
1f8b5ffeb
100aefd9a
1fe83f9ee
102a4ff64
1ffe70137
1fd66066b
101200606
102da0372
103defe64
105b9fb26
1fe60fac5
1fb4e0166
1f8980545
1fdb500cd
10499fac3
100ebfb03
10343fbd4
1ff83ff0b
1fa3d0658
1fbfa033b
1fe75042a
10326fc44
103e8f986
1ffd6fe04
1ff7702bd
1fde60497
1ff1b047d
10350031a
105affd4d
1001dfc28
1fd1b004b
1fb3801fb
1fc8503db
1011d014d
10740fa70
1034b016b
1014cfb08
1fd6301ff
1fbae0689
1fb3b02a4
100effdd0
103b7f9ca
1fddafb35
1017f01e5
1f5a606cc
1fd2e05d0
10168016d
106acfe91
10789fa8e
1001bff36
1f9cd0117
1f9f10456
1023b0331
1ff9afbca
1068cfedd
1044dfb82
1fdaf0052
1fe5f0752
1f9e7016c
1fff7ff3e
102dff644
103e1fa4f
10384fd43
1fc370421
1fbc00539
100ad0206
101b3feb2
1051dfb6f
1fc10f71b
1fb7501a5
1fb7400ce
1fdb7067b
105890059
10099fc1e
10322f82e
1043eff7a
1fd1407a3
1fc250128
1ff96016d
10222fe88
102f3f848
1002cff3b
100870303
1fc4206ef
1ff820728
102940117
1056bfcf1
1044dfb53
1fb9b0155
1fcd6027d
1fa8f04b1
1fe5104f1
1010afe66
10525ff70
10200fb91
1fd25027d
1fe02036f
1f6970245
1fdc4ff3c
105d7fbc5
10025f9b5
1ffa6ff93
1ff1503d0
1ff6c07b9
1fffe0466
107cd019e
105ddfa6d
1fcc2fbc8
1fdcc03ae
1f79404de
100380191
1003701e1
10492fd66
105c8fdbf
1011e035d
1fcde041e
1fce30015
1fdb1019a
1005dfb96
1ffdffa71
10028fa4f
1fad600f7
1fe5d0896
1fdb405de
1006a00cf
10530fae1
1011dfe51
10134fd30
1f98b011d
1fac8038b
102e70154
100f4ff67
105f5fd89
10310fca7
1fe7a0057
1fb4aff2d
1f8cb02d7
10060f865
10008fba6
1048bffd9
103bffe6e
1fa930674
1fe0509b3
100360295
1027603af
102d1fb1e
1fd9302b3
1fb83006c
1fb630220
1fe740217
1006afc16
10651004d
10521ff61
100ecfd48
1fb47021e
1003d02f1
1fe9dffde
102ccfccc
10622fd34
10140fdcb
1fcb6018e
1fc7b0312
101240532
10084fefc
10712fbac
1fdfaf99c
1fca3011a
1fa0afdce
1fc92037f
105550312
10252fea9
105c3fe28
100defed7
1feff0117
1fa5b0561
10103037d
103d3fb4a
1fec0f8b0
10175ff56
1017ffc2d
1fcc504de
1fffb0632
1ff0a0342
1015d02c5
10300fd25
10155ff3f
1fe34ff08
1fabb035d
1fe46053f
102d10048
10688fe51
1005efedc
1ff81002f
1fd0e071c
1fdc40209
1fda2ff4d
103dbfde4
1023df911
1069efe38
1fbf1068c
1fbdd07ea
100da02cb
104dd0021
10042fe2a
1ffd6f9e7
1fc3bfde7
1fb6700de
1fabc084c
102c40346
1071401d0
10961fd92
1000d0034
1fb5d04ec
1fbf301b1
1fedd012f
1ffb1fd10
1ff88fbc0
103d5fdfa
100da0113
1fd110607
1fbd205e0
1029a00f3
10384fb62
10484fe30
1fde8fcd6
1fae5fe08
1f91502f4
10046016b
10582fd41
10480009a
10009ff56
1fdc901e2
1feb0057b
1f8c400e0
1fed20044
101adfc5c
102b7fbe9
10274fda2
1fe4a0370
1fb700612
101dc016e
104430081
105b3fdd3
1039afa57
1fb4bffee
1fbe40320
1fd2f0311
10067ffaf
105eafc9c
1ff69fa6a
1ffe4fddf
1fb95036f
1f89a057a
1ff1f04f6
103dafddc
102bcfbe3
10529fceb
1fef7ffe2
1fc8503b3
101f0034c
1ff840267
10550fab1
10126f9d2
1fce9fff6
1fb67fda3
1ff4a04d7
1022d058e
10279fc06
108e2f9ea
1fdf600cf
1fdcbffb2
1fc60ff7d
1fc340598
1fef5fc7e
102b8fce8
1020ef9f7
1032efb18
1fdfd0560
101df061d
1fb1102ac
1ff99fc80
10267fd94
1ff56fd47
1fd0f0020
1f8ba0438
1ff710447
1027a0035
10831ff16
102defd1e
1f9c4ffc9
1faa3054b
1f9b20559
1fefafe4d
10145fdd5
10165fb89
10470fee4
10041024a
1fc920573
10022019f
100f50272
1025dfd77
10249f8d9
1ffe5ffda
1fb83ffd2
1fbc404c0
101fc038d
104dafdf0
1039f018e
1ff87fe6b
1fa900453
1fdc50584
1f78401a1
10185fab3
101d5fcd6
10535fa05
1fe73ff7f
1fdca0408
1fc380360
10069036d
106e00035
102a7f4a1
1fdadfa5a
1fce5fff9
1fc410582
1fd2802ba
106c200f4
104b3fef5
103e9f8fd
1fd12ff65
1fa5403bb
1f95101d7
1fe4b01a0
102adfc63
1055cfbb2
100820030
1fe8c0110
1fa200317
1faf50442
100e30145
1ff6ef9be
1ff6f0021
1fe7efe48
1f8930066
1fc150545
101df0464
10692fff7
101ddfe63
1ff4ffc49
1f9f6027c
1fbe104c5
1f89f030f
1050ef9f8
1055ef9f4
10595fd4a
101b70170
10006060f
1fdc8035b
100010480
100acfd45
100cbfab7
1ff250188
1fcda00c0
1fe1904f6
1014001e1
1075dfc91
1088efaf8
101d9fb0e
1fd71feea
1fd7901a4
1fd1c03ac
1ffec0638
1023cffd2
10411fc6c
102e5ffcb
1fd76067c
1fceb06a0
1fdce02fc
102ef001d
1fd8efb41
102bef8a8
1fdc9fd61
1fb6f0046
1016306d7
1011201fd
1059d0165
10558f980
1fd03ff25
1fc3202eb
1f9680301
1fa2a012b
10400fedb
104b4feb6
105dc0065
10011feba
1fb0d02ca
1fda40651
1ff74fdd3
10249fd48
102d1f9b3
1fc5cfbbd
1ff61ff96
1f92c05a1
100cc056d
104ee0134
10705ff07
1fff3fb4d
1f89b00bc
1fd6d0035
1fa020622
10265ff58
1029dfc1c
101defc9d
10295ff54
100030459
1fe2a0543
1fbf500dc
1fffcffb4
10161f8af
102e3fc3b
1fdb900d3
1f9aa0483
1fe6306ff
102a8016d
1fe450030
1057bfbc4
1fea4fe82
1fcdf01ee
1f9480308
1fd6505c4
10426fb10
104e1fb9f
101e3febf
1ff510416
100270672
1fc40010c
10098fec0
1036efb26
102bbf9a0
1fc1ffe8e
1fb680329
1f97b06cf
100c50339
1034fff9b
10681fac3
10045fd0c
1fb2f0152
1f927026e
1fa1a0365
106470090
103aaf9ed
10644fc8b
1ffab0153
1fffb0200
1fd3c0049
1ff570722
106a4fda5
1040bf93f
10296fd54
1010eff1b
1fbf103a8
10163045f
10325056a
1081ffcfe
11800e6fe
112aceb13
11008ec29
10fa2ed33
1159fec4c
1191fe6c1
11b2ce697
11a4fe7ac
1142cebe1
11496ee03
11549ec42
9185fe850
00143f2c2
0f353fef5
0ff0d086c
0093ef9bd
01392eac7
0f388ef51
004eef9af
00cc5ebf0
0ebb90793
01493e8f2
0f8c9f888
0ef5101ee
00a55fbd8
0f9f3f991
00bce0da8
0f7bdfc45
0f61409ae
0fa33153b
02264fba0
012fcf015
0f6b6041e
00e3b00fd
0eac30ce4
0074f15f6
00da6e995
0ffb6045a
00b6d0189
00f00073f
0f922fb47
00393f737
006de018d
0fc4bfeec
0f6d7fdf8
0fbf7fee0
0f22bfb49
0e6a50d66
0e1bff3ca
0f076e5e9
0169afa64
0ecfcef31
0f143070a
02429111c
00349ff3a
0fbb40349
0fcfc09a7
00ba3f4d5
00c79073e
0fa7efa5c
007780703
0fecc096b
006a5f8a3
00db70442
0f40202e6
006ea00c4
0f952fb9f
004540379
0f7c0ff83
0f7a30669
002f7080d
0ec95fea7
0fbcbfbf9
0ff4203d7
0043dfde6
0e8b3201c
0f746f548
0fc2704f8
019350445
0ff760339
0efceffde
0fc1207ab
00e38fd1b
0fbce1663
0f8ad0c2b
003560626
00fdbfb13
0f3570420
0fd5819ce
014f90401
00c3b0073
0fefb08f4
0f539002c
0f461f3ce
0fc7ffd2e
014cd17d9
0076c01fb
0fac609a0
0fcf9f533
0f7120dab
00e32fae6
009411068
0fdbcf3c1
0ea5a0b13
00a3befc6
00a13ffb7
0fd42f5a5
001180c19
005f40621
004f50df3
0084f1402
0f150fb05
0075917dd
00e2af97f
0fb330c12
00514f3f3
0f29df505
0080be9fc
004cf105f
006550cff
0f09af433
002510bd3
0f7bc02fc
004f0098f
0083b16f0
0ee48fda1
0f911090e
0012c0903
0ea801a20
00ebbf31c
0ef82f641
0faf2fba3
0075ded73
0092116df
011f8f4bb
0ffc20f4d
0f999fcdb
0f28f07c3
01208fb0e
00549f49b
0fc8a006b
0fecfff19
006c003b0
0f775ef6f
0f4ea0a5d
00b51f782
00e0406a9
0037bfec8
00c7113e1
003720f8f
0fe780f53
00ebeffe8
00388f196
0f9300af3
01429ff1d
008cf0038
011e3003e
0029a00d8
0ffe4fb8b
0fbde0b81
00dbb1001
0f6d4f25d
0f2a2ffed
00c03fdd8
0ffeafe75
00522f583
0ed4bf79f
0f296035d
00685f00b
00c98ee19
00dc3ff0a
0106d0e6d
002a4ff9f
0fb06f75e
0f9a512f7
0ffd41061
00c98f173
0f7bb057e
0ff87090a
0ff54e5bb
00d46eb92
0f7a915df
0052f1185
00b0d02d8
0fda40426
0eba20213
0083bf743
00cb1ff49
012e9ed7f
011b8f8af
0f891fc97
0f91500cf
004ca0620
0f325f57d
0076d030c
00d091d1f
0154e1425
0ec3219b2
0fe6306e6
0f14a08c0
0e823ff70
0fb2f0356
0f9fc03e0
0feecf96c
0fecfe1fc
0050ce8df
005e0ea6b
00287f5c1
0e89707c0
0f802f6c2
0f3cffbe5
00888f7ab
006f40728
0fd9df902
003e2f550
005b8e2c5
0f02c070f
012980491
0f4f40a5b
0f01d029f
006ccf3e9
001a4016f
0fb550520
0f51df6b1
0f6950aa3
0ec4508a2
0e748112a
0fc75f20a
0fd2f1478
0fc3c0b35
005a6180e
00341067f
006810b07
000481399
00636f3f1
0fbc3fd6d
002e0f704
000250372
0ff6d09fa
0fe95faae
0e7e3fef7
002e30ba0
0f234f830
001ffebf6
000b4fd85
0ef93020d
0ed9becba
019e70fd3
0fabc0a97
000c0fbd0
00225fe0c
005800531
0ec7a0cca
000bcf836
00738fcc6
00eb2f4ce
0f60bf688
0085d0c6c
0f10e0830
00008f7cd
00d080265
003cdfb18
003270285
0da0705d3
0fb12f5a7
00b0afd2c
0f3cefd84
0053af6e5
0fa700c74
0fa840622
01fa7fb2b
00e490634
0f50ae400
008b8fe71
004d7fc89
00ad5fe55
00bfcfbb0
0086c0d29
0e273f927
0e7f4138c
0fc9ef8c0
0f8d0ff3d
015a10f6e
00f21f857
0121905ca
0f935f09d
0f379ff17
0f93723d7
00ec71263
0fee604d8
0f48f07e4
0fc2e0545
0fe70fdda
00ae1f3f6
0fb79fe30
00e99003e
0fbd30e0c
008c6074d
0e881ffca
0efa51d1b
005cf046c
0fe1f01e3
0f2b4fb44
0f49afe5d
0fc040245
00b57fd5e
003bbfbc6
0002bf73e
0f19107f6
001d60f4f
0f7a6ff7e
00a71fd25
002950879
0fce9fb2a
004b7e9ab
0ef3c03ec
0f7c001b7
0fc261096
0f0cdf566
004400462
0feeefe0b
0ea6e078b
0f8e1fc55
0081efbf5
00150faaf
019abfc8d
00c40ea62
0f81b004d
0f9f90275
00210fa2c
012ef04ae
0f9fdf9ca
0fcf2078a
01076ecb4
0fbfdf8a5
0deeeee71
01907f34e
0f909fcc8
0ff29eb82
0e82b0484
012200dca
0f809ee01
0faf40a1c
0fa61126b
0050f0a67
0fe51f879
000f80478
0f323eb96
0e875fa0e
01452f800
005e40cfd
0efcb19e3
00325ffb0
0f5c2f66b
0029102e6
0e76be51e
0f7bceee9
0f99df83f
00f0b0881
0fba30749
005b203fb
029d3fe0f
0fa10fa02
0e589fbe3
00c8d0cfa
0059d0701
00ddb0c3c
0e60a0342
004f40125
006eaea6b
0f92bee79
0fa800da1
0fae401ee
003c1fabb
00a0f0a17
0f75fffbe
0f655e749
001900af4
0f14df4aa
00bf22580
00578fcfe
0f645fee6
005cfff01
00db8f5bb
00834108e
0e555f893
0f9820bd8
0dea3021d
01cf5f8a4
00b2aeb9d
0e9cb09c5
00ec60580
009540191
00b70f0e4
001970f9f
01482047f
00d9506f2
0e82bfead
001561163
004f2f8e4
0009af121
0fde6f9d9
0f526ee50
0f8b71201
0fe461134
00933f1db
0fb51fd0e
0044301a6
0e676f977
0119aff74
00c610bea
0f1d215d3
00712ffc8
01a22eaac
00bd106eb
0fba5f6f3
0feb3e02f
0ffb9fdb3
004ec025f
0119cf1b9
0092ef2b2
00a6af656
0064c074d
0fd1dfc31
00015fc94
0f1c70a24
014bcfc8c
0041b1659
00a45f295
0eec8e5e6
00e2d0d31
0fd61f8b8
00b41f947
0fe70fdde
019f00854
0f8d70023
00f6afa3c
0fcc8fe73
001e90a10
00a01f3a1
0099309ea
00f470b6e
0fa88fcd6
0f9870233
0f8e2f4a8
0f84d08bc
00063ff0c
0fb88069d
0fe79035c
00ff7fe79
001561d75
0fcab06e0
0fec5f565
0e26ffe8a
0e85cee7c
00207f342
003cbe61b
001b9ff03
0fc20f80e
00ba7ed6a
0f681f2e4
00c290f13
0fe6c0fe3
0f1ecfbe7
0ff750230
0f9ac16f9
01520faa3
0f648ff22
0017df809
0f94b0ddf
0f945d1c9
01072f86b
003b4fb6c
0e726fd4b
000dffc2a
0f812f95d
010aa0f0f
0fc09fb10
00a190e46
0e7020ad7
0ffed0590
0029ff98a
006860f61
0f32f0240
01117efde
0fd35f793
0fc2bfdc2
00837ec40
0e9d20fbd
00af90140
00b5f19fb
009fc0568
00cc20570
0efe5f957
0f4d2f541
0f664fa1f
004ddfa9d
0126e01d6
010b3f776
01ad0f0db
017e902c1
0f6c20152
0f0c2f76d
015f0f725
0ee82fb55
007c50b73
001cef3de
002f5097c
0079fffb0
0fef60f83
0ec030609
0076c0be0
0fd9ff459
0edcbed49
00e9eede0
0e4ed073f
00bfb03f5
0f5450137
0115b0064
0fd940361
006fd017b
0fdec04e2
0049af786
80b9afca5
