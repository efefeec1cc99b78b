000000600
200bcfc43
2ff1104b1
2f4b5f642
20cf908bc
2e7f9096d
2ec67fe6e
214c7fcc6
2f561fe97
209f51741
208e8f166
2fe0b0810
201d3f887
2160a120a
2ed8bf48e
2f8c1f324
2fc8d0541
2069e0c58
2f7d1ff24
2079d0e4e
20e67fb5a
2f2ff0707
2071bf06e
2f0fcf5d7
2f8e20fd8
2ebbffed6
2f026eece
20a4303bd
2f4e4f1b2
2e5a4f635
211a3f14c
2fe07f6b3
204400486
2f3ec0226
2f73e0261
2ee94ea5f
2ff30f290
2fe8afaf3
212c51585
2045213fa
20ed0ee6a
2f608027c
2fd07eed4
2fea0073b
2fcde0c4e
21280e9ed
20dab015e
2f978ec55
2f97123b9
211890f3e
203a50e5b
20b14fe9f
202890c72
2152c08d1
2f2670a26
20c66e8ab
2f6930267
2fd9cffcd
2fe06ec73
2f10af632
2fbab1564
2ff9df7b2
2123defab
20d49eb5e
2f2f8ffc8
2030afc24
2053a0c1a
2f650f850
2f1520c94
207920461
2f888e3bc
2e9c2ec9f
2f60e0572
2e879fc7f
2ff6b0607
20651f85d
2fd8e1657
2ecf001fe
2e513f307
20169fd66
2fe41e8e0
2faba0a5b
200610a4f
203f00a19
20cbcef75
207e608bd
2f9feedce
205c804d6
2edbdfe61
209ce0254
20fc6ec45
20a3ff673
2e36afb68
20b8004f6
2e953f149
2f0090a18
2fdff0da2
2ef47f6b6
2faaf1010
20560f348
2f8e1eb1f
20ecffe00
20441f9ba
2f62ae7ea
2f3350be7
205fd0cca
206c92006
2fbe70263
20fa7fb09
2f40c0333
2fb8ef35a
2ec48f575
2fd780c51
2066f0652
2fe51ee5d
2035ffadb
2fba60180
215c2f0a0
2ff9a0896
20bb8ff32
204a2009c
2ff0afdbd
2eb89f90c
20f77f6d8
2161af089
2f49bee54
2ffa3f65b
201a8fd44
2f860f9a8
2fa1005b3
200440726
202f101df
2008e0236
20a240203
2fe5e0407
20113fd8c
20431fbad
2f3c4ff58
2ef16f690
2e0900bb4
20891045e
2f44bf629
2fcd50fbb
2fbedf6fe
2069c1149
2ee30e1e6
2024e0634
2ee6404b3
20b8afa5c
2099314b0
2073cfd3a
2f822f1de
2fa81fe63
2ec0509b2
2fd3df633
2efde0fde
20dc6f3f1
20312f9e3
225d0fa5b
2f5c10ab6
20ac20a50
22118ec65
2f5310ce1
2f7d2f1d0
212930f3a
2f681f644
20a8afc05
20e66f805
20a3d0d46
2085e1367
204deebd3
203810c62
2faa306cb
202a8f970
2f63d11ba
20790065c
202e9fac9
2fdd906c2
2e19ef12b
2fd510b50
2e964085b
203d21346
208c304b9
2fe75022a
2ff310fbb
2f29a10b0
20eeb051a
2ffe402e0
2015e1096
2014b034c
214ba16a6
201bfec04
205a40ddb
2fb07f327
20a15f763
2ff03110e
2025e00fc
2f686f5e3
20416fef5
2f7660095
2f80709a7
2fad2e5a5
203dff076
2f202fafa
20675108e
2fd80128d
2f7be0fa1
2ead30c90
2ffec0839
2fac10ea2
207770dbc
2f9410cfd
2026305fb
21650d54e
2fe670b9b
20789fd50
201000303
2ea0304e3
2139307c5
2ffe10ddd
205010449
2eadb0d84
209bbfb03
20ccaf998
2fa1f0dd3
2ea85f4a0
2e9e3f8a8
2f2ec165d
207dd0583
212ba0597
2fe2bfb2d
2fdb5ee27
2fb54f2da
20075fd63
2e9390013
2ff970555
202970089
2f0b70711
20188f967
20454ef48
20574f3be
20bd6fb1e
201931713
210bdee92
2f51c0557
20e411132
2f7c108f3
2fe0fed4c
2083bf4e3
20c5aefd6
208eff73c
2f2582180
2093f105a
21b09fbce
2089b12ff
2f3650ac0
20941eaf2
2f1e0f421
2fd2cfd82
2f92ffbf8
2165cff49
2f317064b
20ad2f676
2ff250014
2fe4b12b8
2f39cf74a
2126efece
2f21fde85
2ff45f08e
210fc007c
200750bf8
2f94306d5
2d974f7e9
2fc751594
2f54cff67
20d20fc57
215fa1aa0
2f7c10a8d
200d1fb10
2e92805ae
208cd0e36
2f6170889
2fc3f046b
215970193
20c1f0046
20000fe0f
2f9e80bc3
2107af1a9
20d32003e
2fe7203b8
2023ef947
2059103fe
2cf91ee06
2fad0f7b0
207ba1862
2f1530d40
2f797ffff
2f4cff794
2fde50499
2fb59ff45
2091a0977
20afd0d54
2048dfe79
2f46df8b7
20888f288
2fd5e19ab
208930513
2f91a0caa
2051108d1
2fe53f0f1
205670b01
20c31f0d4
202cb0d02
2e57dfe8c
2fdefeb32
2011b171b
2ea4b00ac
207540891
21445f993
2f67b1394
21a3beaaa
2e56419d5
215d400eb
2fb2d1574
2f8430b89
2f728edcb
2f895df90
2070dfd6b
207640a52
20f93f1ae
2ec96ebdf
2ffc41551
20c41fb3b
2fc6c131d
2e70509d1
2fb751663
20157feb0
20f2bfb8d
208b1fd92
206a5f812
204b50b0a
2093af00e
2f2d107d6
211760d01
2fffd0ac0
2fab3f1bd
2f5c1f558
21a230e9d
2f5230314
20b13fef9
2fbd4ffce
208910148
22477fec1
20b9623a6
20d8d0cf4
2fc4809d6
2f82dfafb
2fb59fd28
2fab50687
2fdcb0fb3
2044bff2b
2fd2311e7
2f7cf00d1
2ff62f39b
20c97fcee
2029bf180
2fcabee9d
2fcd808b8
206150d67
2f14f014b
200331003
204b8f8a8
2f246f539
20c89f426
2fa69fb1a
2fd81f9a0
2f2f0fc88
20e9cff3d
202e7f6c5
2e952ec81
206c80152
20bd9109f
205cff67d
20758ed31
2f80f09c5
2f6a4f8fb
2f3c10329
2ff54f4ba
2056cfc35
202a7f6dd
2005be3c9
2eecef819
225c30f0e
200d2f40e
201ee0dfd
2f02407f8
20a1a04c2
20ebfe087
2f0f62101
2fe0afa91
2fee8eded
20c0209d8
2078ef807
2fb61097c
2042dfe58
204bff84c
20857f136
212a3ffd2
2045ee584
2fe13ff6d
211fafa9b
20856ea04
2f6e6046c
2fe121019
206f500b3
2fc3a0332
20646fb03
20035f1ce
2f6a5040d
2dabc003a
2f96af89b
20feafddb
2f26df5c1
20f8208dd
20902034d
220e5e465
217150461
2fb29034d
209a414a9
214790ba7
20c38fa9f
2f7ebf366
20d1209ea
2f78af4ff
2172aee74
2feb1f34e
2121e0edb
20526fd85
2e3ea124e
2e4d70819
2fcb8f856
21b30fed0
2150cfa29
21025f772
2158ff069
20b710bf3
201e30c36
2077c06cc
20722ffed
2f51b0802
20e321450
2f445e4cc
2feb30ed8
2f188f29b
2f74df725
2e61d08c9
2ef000e71
203d311ed
2f660f23d
2fc45fc4b
210cef32f
2ebfbf4d2
20d0004e0
2f704f80b
2f930126e
2fe1c123f
2026d0cbf
20a1b0d86
212491432
2f47dfabd
205ec0834
21b360184
2ebdbf40b
2fc1afb35
2fcfaf600
2f7e2fb2d
208f70f37
206afe72d
20e9bfc0a
20888f788
2f4aef26c
20185fcb3
200361819
2f73f005e
2f01ce4dd
20a08fdf7
206900561
2072cf7a8
212ca0927
20a52f471
202200e20
2f376fb2a
20db7fc6e
2f12af234
205c80115
2046afc88
2fc72efca
2f7fb0b01
20d93076d
2025f0d79
2fa240829
206631d86
2f3ebfce3
20657e877
2f8e10557
21fe8f3eb
2fb930bd2
2fa21ff90
2e532f342
20bc3fb89
2fc8d10c2
2018404c5
a051302ca
001edffa0
0fa39044b
0de11fbc4
00142fcec
0f45702b0
0f9cc10a4
0f429f6b4
0145000fb
006cc1247
0f193115a
022b7eb8f
0f70afaf4
0f7ab1474
00df4081d
0ee5312dc
0eed2f8e8
0fd31fc10
00036023c
0f9ca0921
0057fef64
0d218024e
0ff7103aa
006b70b3e
007b80172
0fdec0c09
0fe3dfcbe
009caf180
0098bf059
007af0dd3
0007ff94c
0fea80688
0f6cc1266
0fcc003dd
00e8df570
01af3f265
0056d0f16
0205d076a
012c803de
01d9a0fde
00c6b017f
005540930
0f8ce0c8a
02d25f660
0020e0525
0f5c7f39c
00c43f747
0f6f50385
01a21ffa0
014a0f87f
0e882028d
0f48f0344
0f2b8087b
00cacf9fb
005a606ce
016c1fb75
0f124ed31
00d9e0c8e
0f5e4047d
0076402aa
0fcaef739
0f803fc01
0f7bffb76
000cdfe00
0eba4e655
004bbfe0e
00dcb096f
00f1c0f28
00f7701b2
0f02e19ed
00434eaeb
00a6efd7d
0f883ea5b
0fbc71065
0f5d7deb4
0e7f9f876
0ffd8ebaa
001fbf9d4
0f66606ca
01327e4c1
00991f547
00214fa56
00d27de09
0fcf705c8
0d93e0875
0125604ab
005c00e10
00c63f68f
0141d0454
0103bff2f
0e94315cc
0fe1bfd8b
0f6e4ef65
005a2f5f3
008daf5dd
006a300e1
0ed43fbc4
00761fab2
0f9c4efb8
0f15611ca
0f317092c
0ffa0e5c0
0fc6afb2b
002cf0129
0f9150425
0f7d3072b
00c6608a7
0128707cd
004fc0be9
0e08d08c5
0f664ef82
0f91b080a
018260347
00c180351
0f532f4ec
00435e855
00238eccc
0e025fcc8
01a4d076f
006c20211
011e0ffbb
00b3118c6
002ccec31
022111106
0f58ae766
0074c03c1
0057003bd
0f060f989
0d49b06df
000730a07
0fb3bf1fa
0fd59032c
0f2b109fc
00a6cf9b3
0f74fe9f8
0f96afae4
006ff04ec
0025fe5e6
0ec740132
0f8ab079b
0086b0b47
0f720f937
0f8f708cd
0f301fabd
015f30b2d
0f860f2b0
0f4780987
005fa090f
0ef7bfa35
0fa13020f
003ddfa0a
0f401f834
0fb02e442
0fe3d0cca
0fccc0496
020a7f917
017fb1298
0f4ca07b4
0f0c7013b
0eeebf58a
004e5f950
0ffec1541
003d20473
0feaf044a
0028cf093
0f21ef469
01e1a0d91
0f9e6dff0
0f870fb0c
00780ebd1
0f27c0538
00d3c03f8
0004502c3
0ff62fa84
0116ff6fb
00183f15a
0f5e3f583
0168005bf
0f85afff1
00b47e8ea
00063f614
00d53f872
0f6d7fc2d
0f41bfb98
0eff71271
00216efc3
0fe6bfffd
00f9f06c3
002e90729
0e480f634
0f791052e
0089c07ab
0fa0cf7b3
00b2ae2b9
00211094b
0f5dc0ea6
00d45fd94
0f31001d1
0052c2659
0148808b5
0fee312d7
0047e019f
0fa85fd50
0f4de12ea
00c58eafd
0071cf174
01d0011b1
0ff8a1795
0fb64e2dc
0f3551306
007250d08
00b79ff33
0fbf410be
0fa610b8f
0fe010e77
001d1fa89
0faedf5e1
01466f7bf
0fed1f6da
0ee350771
0ef56ebb2
0180e07fc
004afe3e7
0f890f8af
0fccfff77
0f68806e0
0f6bef147
0fcfcf7b4
0f4dc1895
0f78c07a4
0f9c5ff33
01bad1745
0ef10171b
0f010ee5e
0ed0401e1
0f07609c1
00009f8af
00094fae9
0f24adfe8
00a74f515
0fcede8fc
0fca7f7a5
0fffb09f3
0022c14db
00b6dfb7b
0f829efda
0fea20afb
0200ef48b
0013cfcc9
0024ffdc1
0fe5ffbe2
0fe7b050d
00c2305b6
0fb2f1849
0fe5f0674
0f914edb0
0fabdf55e
0e548f8ad
01651ff33
00e8ff8e0
0eee20b29
000833673
0f8ccf231
00b70f1b2
00368051c
02977e6b3
0f003ffe6
00676e372
0edad0e79
0078cfe3f
001911075
0ff691345
0eb69fe6f
0fa86fba2
0fb7300f3
0f9fdede9
0f509feea
0f708f97d
0fd10f14a
004fd081b
005a100d7
0f87ffaa8
0024cf463
005c20149
00e470ea3
0ff781218
00bb90d56
0f02b01a1
002d0fef5
0fd9f1699
006370424
0017afa4d
0071df68d
0e167079c
0ff3e0a48
013cf080c
0e85408ae
0f8900dfd
001b3fd6c
00bb00dac
00173f337
0016a0887
0f47a14ef
0ffdb0078
0fd4307e0
0fc991cbf
01b99101a
00505e52d
00183fa66
0fa8502f2
00119f3f1
0fc6100c9
0d16ef5dc
0fdc90006
00b71fb8e
0f337f21a
00706fb18
0fd420af1
0004e10ac
0075aee9e
0f1a9fe71
0f750eaf3
0077c09b7
00588fc3d
019890a7c
015651025
0e7060d82
0f98209bd
00c920387
007b1f23b
0e8c70a5b
0f643067f
0f43c0712
0093e06c4
001a7006b
0fc2bf5a5
01566f36d
00ad1e5ef
0feb90793
0f1aa03c6
004550357
0ecd41387
008100162
00543f1f3
0f842f320
0f65619d3
007c8eb8a
00375021c
0fd6a1233
0f6920b12
0f633f9e9
004acf246
0f3a806e9
0f3f51a27
0fef5f12e
005ad13c5
0f54a0a7e
0027602ad
0086bffa8
0f23317fe
0021214fb
013adf219
00a390e6e
00a6d0644
0ff4205b4
0f0ba003c
0f8edf6c7
0f7d60328
0f9ef031a
0120cff53
0f7340398
000fa0768
00779eec8
0f816df29
0f42a0c21
0d7cb1345
00fa3ec32
000d602a9
00f931a3b
00dfc1d1b
00555f841
010bcf31d
0167f018c
0011cef5e
0117cf886
0ed53f578
0e10208db
0069d10e5
018e1f251
0f592f00c
0f6110591
0f8230529
0e9950bb6
00ca10084
0fdd2ef8c
01053f687
0f41f07ee
010870edc
0ffbc1ae9
00b24fb76
0f756f44d
0f40d18ad
0044816f0
00899ff5b
0f4a506bd
0f527f235
01286e648
009bdf803
0ed8a1412
0f4e1f253
0f2db045b
0101011f7
00762f9de
001320301
0fe08faa2
00a310480
0f95104f7
0f902017f
018f10045
0f4a70d73
01de7fe6c
004bcf610
00356ed85
000631961
00b0af91b
0f8af0851
00de90bd1
0003500f7
0ef2afb73
0fc41fa1c
00d7a0d04
0fff21806
0158d114d
0f695dbd5
0fe220a01
0f49cf24e
0099bf784
0fa29fd92
0091004de
00a14f8c3
0058e0353
0f21b04df
003a2011a
00b05042d
0f500e64e
0f72feeda
0099111a4
01f52fa88
0015f01a6
011db0079
0fe85f27d
0fdf5ed5f
0fbfff21b
011e709d8
0f6af00da
0eb99087e
0e20d069e
0f8c0f549
00d71f582
0fe7a0320
0fee0f8e9
01600f02b
0ed720a72
0fba90b55
0f343f734
011e10a9a
0ed530cca
00d17f86c
0f383089d
0f629f21d
00ed2e185
0f41d299b
001911097
01000f228
00a570063
0fe36fdcd
00870fa97
00630ff21
00e650155
0f451efac
00a37da08
0f54e0428
0041a0ba8
00b32fe71
0032d0f50
0fd9a1497
004390a95
0fb660c23
0fe520608
0f9cc0e87
0020af17c
00724f893
0f73a19cc
0ee51ee85
00848fd3d
01248f634
00b9e047f
0065ff408
0f64df4c4
0f977ec8e
0ebd3fcd2
0021cff1c
0f291ee62
0f3ee08b9
0ecd7f5cc
00e47fe2f
0fcff05a6
0fdd60580
00ff90049
0038b0c71
0fa501416
004b4f3aa
80e5f0779
20272fcfa
2058cf1f7
212a70b3e
2fbce0fe5
2e9fb0ac7
209900676
2ecac046a
2fa61f621
208ca0991
2f823047a
2efb80db5
2fbc4fae1
2f8f8f8d7
2f4080da4
2fe881778
2ef15f1b4
2da0f0744
20d6c1192
20be2fa6f
207e5fdad
2ed0eec14
2f966fea6
2faeee6a2
2105e035e
2f0f1070f
2f96e0b30
2f0d70273
2f40df5b8
2fe78dc5d
20a71e456
2f15500d0
2e9a2ff7f
20de61ba5
201fcddc4
2121bf3f3
20bc60591
20e12ff48
2f13ff83b
2095e00ff
211700ed1
2f462f2ac
2d77e0ca5
20ec61057
210d404ed
20e341d33
2077aea06
20a2cf966
2f619f882
212bcf523
205b9e729
2feeafb14
2028f03bf
2e987f90b
20062fc3c
201eaf101
20e0d09cb
2f91b0403
2fbbefe8f
2ff11089b
2fe74f760
213350524
2f80ff66a
2fa110ecd
2f805fb97
2eb89f725
21412ef08
204a603f4
20759f361
208300c63
2fee819e8
2163c0cf6
2fc47f8ba
2040b13ac
2234513ad
2f1651355
2f5c003b4
2fa12f458
210d9f11c
20eabfce9
2ea4f1489
20d3af969
2025df962
2f53efc86
2052e06ed
201e006c4
2f2960c27
203e6063a
20f6003e4
20437fd36
2fdc10595
2ff9df2d7
2f7f3e9f8
2116206d3
2e4050a60
2f3bfef3f
2fc89fa15
2fa6b112a
20a7e02eb
209adfbc1
200d108d0
209b503b7
2f7afee6e
204340b0a
20d0a1641
2fdc90e22
20691fc09
207ea04eb
20b92ff5f
205780f39
2f63a0783
2fa29ff96
20d46ee8a
2ea0405fb
2127518a0
2f5341371
2f6860ed5
205ec00ec
2f265ed0a
2045dfc1a
2045f0701
2ecefea9b
20a1bf4d9
2ec13fd83
2f9d00d2d
200c815d7
2ed94013a
2f68909a5
2f4c30ab2
2068f0f47
2fa01fbe6
2e955f539
2f893f658
20aa1f22c
2f755f3ab
20c45f817
208c20c59
20dfe09d9
21ba51a00
20452f72a
2f57e0f52
2f3dcf943
2ef340600
2ee5ff1ee
2ec4404ed
2045c0a13
20b49f623
212e60fe4
2f0adfd81
2f2a8f089
211d00c3c
2e3cde5b2
20a1104d5
2129be610
2fd17f252
2f0a60d88
20003e8bf
2fcc312c0
204891b5d
2f65ef893
209eaff86
2f2f505a5
20d3204e5
2028b0402
20a5c0be8
2fc75f411
20114f93f
20830f429
2fe39072a
206c5f6dd
204c3f2a0
20268e0ca
2f6ec0e59
2fafd0f3b
2fed4f1d4
2fb980753
206de00dc
207890449
20fadeaf7
209a507f8
2119df2bf
21152f41f
2f642021a
2f55c118c
2f455161b
2ef060aeb
2016704ec
206ed0c95
2ea020bd1
2ef8bfe7a
2f82af4f6
21779f11f
20a7508c2
2f406160f
2ff692127
2f12cf3c9
20e970718
2ff56f2f2
207330383
210bafb13
20c75fb0e
210d5ffa2
2e3a410ec
20269042c
2f1820905
2ef81e061
2048203a5
2f031fb05
2109c01de
2e1970d78
20928e835
2072a100d
2169711c9
216f91df0
20256edf4
204cef600
20425069d
2fb5b1617
2f805ea4e
2fbaa078a
2f9e1f660
205d10cc7
202b30080
2fad7ff19
20c5ff217
20f60e7b4
2eca7e7c0
2fa312530
200dc077a
20841f527
2f3dcf4f1
2ec2508a5
207850a13
2ee5005e6
2163e0063
20a250d25
21b750728
20226fc97
2ed050883
2046fed09
2f4060e79
2fc03f99e
2012b1b7a
2f9dcfe1d
20ead095d
2f5980106
2ff02f935
2fee9f217
204280812
2f96ef8b1
2fac9f42f
22551f150
211f1fc9b
2ff43ff47
2094b0e09
20cfef031
2fb45162a
2e27f1e6e
21696fc66
2f7eaf63d
20376eeec
2022a09cc
20cbbfce7
2096b03e7
2dcc809e7
20e4ef1b9
20c480e43
2068cf2c1
2eed611ec
21433f9b0
2f580f070
201602040
2ea7500f7
2051c0684
20bb30292
212360d63
20b84e8ae
210f8fef0
2fa3dfd2c
208daf60a
2056f0e63
2f96b13f2
2ef7a033c
2e2a9032d
2066aea56
2f7e812d5
20d2011f6
20b99fb0a
2f139f4f0
2f8e2fb8b
2f91004d4
2fb200e37
2f15f007f
2f6e7f438
22086fc8b
2fed2185e
2101f0178
2ffe0f74d
2e863042b
211920195
203021818
2dd41032b
2f3ce062b
214ce1526
21896f052
2fffe05d8
203020a27
2fbe8f8df
2f66a097b
214bd0e13
20f4403c2
217fff294
2f1f60eb4
2f4f2f995
21d63fd8f
2fbcf0aa1
2fb4cff24
20199f677
2f89403de
20d541237
20498e26f
20ccdfbed
2ebc814eb
21fe00ace
2f5f6f8c0
20c4bf395
2f1ab0399
20b770d38
2e3f0f1da
20d40080f
20f282655
2014e0081
2e4ece9ac
20f7300a6
2eefd0ca6
2f3e209dd
202ea10ec
2ee88f081
2ed080929
2fba5ecef
218390d1b
2086efdf8
20bd3edb2
2e769066f
215e309c5
20308068b
2fb49f2ec
2ff04f230
20403fd80
2ef5602a2
219befedb
2f4feec21
2f49eeeb7
20072f629
205dfe67c
2f3a003aa
2014b114d
2096dfe52
2f9a4d690
2edc3f217
20e8a12ea
2e0ec089f
2f606f9bc
2eaa206dc
22b32fde4
2f7ddf967
2e60bf1ea
2016008cf
2fd2df6b7
21248fdb3
2f21906a5
2033c0715
2d9460971
20310f461
20d37ea7e
21676f402
2023b0220
2fcf1eece
20ea4013d
207f9fe9b
2f922fe2a
2176ef9b6
2ea25e241
2034d071d
213fff947
2fb42f80e
2fc9c146d
2db8c0e88
2064e0720
2ffcf049e
20fe9fe97
2f0e4ff91
203a6d744
2f6040cce
213b0ff34
2fd6f11aa
2f5a2d305
2ef4ce976
21441faf9
2f4791e43
2f9890496
2fea30ec3
21278dd07
2f58b08c1
2efd310e7
2fe65077d
2fb2defda
2fbe00b50
20ac1e855
2f799ec09
21622f1aa
2e952ed29
2060ef12d
2fd14f571
20e531241
2f1e42024
2f6bafc99
20fe1f50e
2f43a066a
204d8f0f4
2ffcbef0a
2f6c6f1e9
2047b08ec
204cdf369
2104f06a4
200090ca6
20c3feafb
2fcc80782
214311275
21479f4c7
2f8d011eb
2fd63fa32
2fbac0765
21ea0f96e
215a10376
20199f51e
2f1940279
2ff660696
21deee91c
21729079f
209eafc86
2e2bdfc49
2f06e01bd
20487055f
2f11cfda8
2f96dfee4
20ba8e487
2fac7febe
2f5b303dd
2f4731963
20181dfe2
2e9ad0bb8
2f94df326
200a10f40
2f718ebf9
2e932fb3d
2013efdcb
2f480f756
218df0f70
206240fdb
2db7ff948
2f75cefc8
2f743f6a2
2f3e60a40
2ff7103a3
20d01ef29
2f88901a0
2171ff7c8
2fd4605bb
2f2800f01
20f2d0502
2046aeb5d
2084e03b1
20900fb21
206ed253a
2fc91fdd0
2155304ae
2097dfc8d
201c10295
2f8b5f156
203a40afd
2f727e6ba
2fd681445
2f5dc06c8
2ffcb0376
20393fa72
203b9ff96
21332039d
215c7fa19
2fc48f935
2f78d02f2
20527febf
2126503c6
202c4032f
2fc75e5f7
2fcc5f913
208280f59
2efd3065d
20200ea2c
20bf718ce
2e8adfe34
208cff6d0
2f21209d6
2fc912337
2ff0d06b1
208def96e
2040cf798
20f62ff40
20ea4f1ff
2f1c5032a
2fb4ad664
2fb3e13d9
afc16f8f4
