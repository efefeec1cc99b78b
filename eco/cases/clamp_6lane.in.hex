00000072c
450000000
000007fff
000c97ffe
001927ffd
0025b7ff9
003247ff5
003ed7ff0
004b67fe9
0057f7fe1
006487fd8
007117fcd
007d97fc1
008a27fb4
0096a7fa6
00a337f97
00afb7f86
00bc47f74
00c8c7f61
00d547f4d
00e1c7f37
00ee37f21
00fab7f09
010727eef
0113a7ed5
012017eb9
012c87e9c
0138f7e7e
014557e5f
0151c7e3e
015e27e1d
016a87dfa
0176e7dd5
018337db0
018f97d89
019be7d62
01a827d39
01b477d0e
01c0b7ce3
01ccf7cb6
01d937c88
01e577c59
01f1a7c29
01fdd7bf8
0209f7bc5
021617b91
022237b5c
022e57b26
023a67aee
024677ab6
025287a7c
025e87a41
026a87a05
0276779c8
028267989
028e5794a
029a37909
02a6178c7
02b1f7884
02bdc783f
02c9977fa
02d5577b3
02e11776b
02ecc7722
02f8776d8
03041768d
030fb7641
031b575f3
0326e75a5
033267555
033df7504
0349674b2
0354d745f
03604740a
036ba73b5
0376f735e
038247307
038d972ae
0398c7254
03a4071f9
03af2719d
03ba57140
03c5670e2
03d077083
03db87022
03e686fc1
03f176f5e
03fc56efb
040736e96
041216e30
041ce6dc9
0427a6d61
043256cf8
043d06c8e
0447a6c23
045246bb7
045cd6b4a
046756adc
0471c6a6d
047c369fd
04869698b
0490f6919
049b468a6
04a586832
04afb67bc
04b9d6746
04c3f66cf
04ce06656
04d8165dd
04e206563
04ebf64e8
04f5d646c
04ffb63ee
050976370
0513362f1
051ce6271
0526861f0
05302616e
0539b60eb
054326068
054c95fe3
055605f5d
055f55ed7
0568a5e4f
0571d5dc7
057b05d3e
058425cb3
058d35c28
059645b9c
059f35b0f
05a825a82
05b0f59f3
05b9c5964
05c2858d3
05cb35842
05d3e57b0
05dc7571d
05e4f568a
05ed755f5
05f5d5560
05fe354c9
060685432
060eb539b
0616e5302
061f05268
0627151ce
062f15133
063705097
063ee4ffb
0646c4f5d
064e84ebf
065634e20
065dd4d81
066564ce0
066cf4c3f
067464b9d
067bc4afb
068324a58
068a649b4
06919490f
0698b4869
069fd47c3
06a6d471c
06adc4675
06b4a45cd
06bb74524
06c23447a
06c8e43d0
06cf84325
06d61427a
06dc941ce
06e304121
06e964073
06efb3fc5
06f5e3f17
06fc13e68
070223db8
070833d07
070e23c56
071403ba5
0719d3af2
071f93a40
07254398c
072ae38d9
073073824
0735e376f
073b536ba
0740a3604
0745f354d
074b23496
0750433df
075553326
075a5326e
075f331b5
0764130fb
0768d3041
076d82f87
077222ecc
0776b2e11
077b32d55
077fa2c99
0783f2bdc
078842b1f
078c72a61
0790929a3
0794a28e5
079892826
079c82767
07a0526a8
07a4125e8
07a7c2528
07ab62467
07aee23a6
07b2622e5
07b5c2223
07b912161
07bc5209f
07bf81fdd
07c291f1a
07c591e57
07c881d93
07cb61ccf
07ce31c0b
07d0e1b47
07d391a82
07d6219be
07d8918f9
07db01833
07dd5176e
07dfa16a8
07e1d15e2
07e3e151c
07e5f1455
07e7e138f
07e9c12c8
07eb91201
07ed5113a
07eef1072
07f090fab
07f210ee3
07f370e1c
07f4d0d54
07f610c8c
07f740bc4
07f860afb
07f970a33
07fa6096a
07fb408a2
07fc107d9
07fcd0711
07fd80648
07fe1057f
07fe904b6
07ff003ed
07ff50324
07ff9025b
07ffd0192
87ffe00c9
e10001388
620000010
20000001c
200000030
200000057
200000068
200000088
2000000a6
2000000d5
2000000f5
200000109
200000125
200000155
20000016a
200000175
2000001a1
2000001c6
a000001dc
e30000003
640000000
a30004000
c10001388
420000010
00000001c
000000030
000000057
000000068
000000088
0000000a6
0000000d5
0000000f5
000000109
000000125
000000155
00000016a
000000175
0000001a1
0000001c6
8000001dc
c30000003
440000000
830004000
2fc8bfe55
203590d71
2f2f8fb0a
20a060839
2ed9b07d4
2f3e8fb51
20c6dfb53
2f929f538
201421829
2062ff14c
2f7800b5d
2057cf74f
214cc0d5a
2f406f8e4
2035cf3a3
2fba2065c
206880af4
2f1470443
204bc0de7
20c4dfa0a
2f42012d2
206adec55
2f389e99c
2fb910c1a
2f083027a
2f1e8f0a2
207e8004f
2e5f6fb0c
2e7cceecb
20e61f243
2ff3ef5a1
202bc0398
2ff09fe89
2f352fe58
2efaaef25
20391f88f
2fd6c024a
20e1c1655
2075c1314
21452f0bb
2f295f618
2fa1eebb9
2ff7b0342
2fad70c06
210e1ef83
2088a05b9
2f64def83
2facc1e37
214ba1585
20c0105b1
20932fd95
2040f0ae3
20a26038d
2f6ef0aa2
20d0ff4f5
2fa7d07c2
2fc96fca2
2ff3febc7
2f5c1f863
2fd7e0beb
2fd65fc14
20a09ecfe
2057aeb63
2f265fca2
2fbbcff4a
20e0b0b1c
2fc9af47b
2f4860b37
207f6024f
2fd73ea03
2e917eacc
2e6000789
2edfc00bb
2ffee09aa
205b2f575
2fcf51682
2f3bffc5b
2e8a9ee4d
2fef200f4
2ffc3f31b
2f4ad0464
2f8bf0bd1
202670451
20be7ee6b
212af0192
2f56cf2ca
20542fd37
2eda7fd92
20def0b6b
20cf6f5b4
20883fb77
2e929fa8e
207890363
2ee7ce994
2f2890558
2fae50c7f
2ed88f483
2f80612c2
2028bf651
2f62aee1a
212dd00c8
200f1f2ca
2f7cfe9aa
2fcf8042a
2fde810cc
2ff0e173a
2fafe096b
214d4fca1
2f2ff09de
2021af752
2f26af27e
2fc220662
2097b05c0
2ff08f078
20113fb44
2f04cfe44
20b21f6d9
2ffee000c
211ec011e
20868039a
2ff11f975
2f37bf313
20c86f681
211a7fb80
2f604e72e
2fd8efd7b
2fcfdfc67
2fa5bf9ea
202a90131
2ff360730
20558019e
2038503d9
2050404ed
2fc8c0bbe
2fa70fca2
201a9f960
2f1a7f0e7
2f79efbaf
2e18204db
204d200da
2f5f9f495
2f96a1562
2fe7afc63
206e118b2
2f0b2ea51
20098fd3d
2ed9400da
21208f6cf
2091412c2
205e0ffeb
2f103f5c7
2f90cfa6d
2f07a0c96
2f9dffb5b
2f6560cf1
20c3fe8a6
205c1fe45
21dc9f2c8
2f5c80acb
205f50a70
2193df6c1
2fc2d0b79
2fed5f649
216450f46
2f927f559
20ed5f7c6
20fe8f48e
203661394
209e4172b
2f88ae554
2fd7408fe
2fff60aca
20837f838
2fad20b61
2036509fc
2057ff9db
2f4ea01b5
2e400fa78
2fb390e80
2e88c08c1
204320912
20bb707be
20583fbfc
205a71474
2ef74125a
20cff0740
2fbef0980
200a21441
2f74700ec
21b2210cf
20085e6d3
2054f0a2e
2fd0eebc0
2091cfd0b
2fa0e0f62
20230058b
2fe5cfa23
200cd0474
2fb1e0297
2f8f6fd4c
2f950e3cc
2052ceeed
2f61503bc
2fd940f21
2f7e315ee
2fa2814ba
2f0ec0814
2ff5307c0
202ab0f19
20174078a
2f85d026f
2f9b103b9
21794e00c
2f90e06e9
207ce0348
200c704e4
2f36205ad
21cc5051c
2fb200ec5
206340721
2ed230a86
202fb016a
20570f812
2fba90b3d
2ec29f262
2e8b6f440
2fc2616f2
20cf9043b
207720587
2fc77f909
2f648f26e
20004f8df
2f9befc37
2ee4dff6c
2fba3faa7
20bd8ff7b
2f74309f7
20274fd1b
20437f24d
2023cf926
206b9fc98
202511359
21102f2f4
2f8c8feb1
20695058d
2f9a308c9
2fad6f05c
20758f4f8
209dbf2b4
205f8ff72
2fdba1db3
206a7102d
21e34fa47
2068e0ace
2fb4e0790
20250ee95
2ee80fb79
2ff1a0059
2f5eeffa5
212d0fe3f
2fede05d7
21013f86d
2fc51f87f
2f1cc10e8
2f82aefa9
20935fe5f
2f2afe392
2fdddf519
213c8fc60
2039b075b
2fe5a0d23
2e0f6f30e
2fa06190e
2f2c506c7
203f7fb66
215081a2f
2f9290c70
200a3fc61
2eb26fc40
210540d41
2f7d80a3c
2fc06ff3f
20e3d06d0
20925fd43
2f8b40410
2ff6509e8
209bdf234
2120bf849
2ff8afea0
205b7fc5c
20679068f
2d788f7a0
2f597fb56
2fe9a1766
2f8630e4b
2fd3ffbe9
2f1b5f89a
2fdfcfbaf
2fad5f9f5
202650639
20679143c
207d507a6
2f226f484
2069cf8e4
201e91513
2090300e4
200250597
2fea30d14
20056ede8
201e60900
20efafb5f
2fd5d13bb
2eb0df940
204e8ebff
2012717ba
2ed7801b1
2036aff8b
207aafc6b
2f2fb0f4a
2192aed5a
2e7141aec
212ec013b
2044f12f9
2f7f2041e
2fc41ee04
2018fe33b
2fe5105a8
201180784
20931f353
2f1b2edd7
2fdcd1571
21322f8d8
2002a12bd
2e4b10541
2fe1b18a9
2feecff30
20b55ff33
203fefae9
201f1fd28
2098bfdee
20786ef18
2f724050e
20de50ac2
205ca08a9
2f98c00bd
2f32cfe42
21c370919
2f1220660
20f3affbd
20129fa3c
20c9afc56
21d5dfbed
2070e20a9
20f430b57
2f6a910d2
2fa5c0311
2fd6ffc9f
2f7fa022a
2fc8503ca
2088407be
200760a61
2ed8902f6
2ff25f32c
20c3a0496
20461ef43
200b8f3c3
2044f0c5e
20ba10628
2f01dff1b
2ff2d12a7
2fd25f43a
2eba2f921
20686f207
2f908fcee
202d4f721
2f361ff7f
21062f73d
20634f013
2efb8f6d1
2032fff58
2072d164e
2018ff3d3
202c7f0a4
2ff7c031a
2fd33fb79
2f5b304ed
2feb5f330
20541fa25
2feeafaac
2fcd6e900
2f376feb7
21a53043c
2fea4f3ae
208b8047f
2f3c304cb
206d2fd9e
20eede887
2f51c24a0
2f664fc37
20139f878
20e500ac9
20883f490
2fdf0050c
203d200a9
208c1f2e9
2031aeea5
20c05024b
2040be832
203760284
21554008d
2ff74e2b1
20054fd95
2fa4a0866
204920631
2fa37ff9c
2033c0237
2f8edef7f
2f5d507d8
2e66c0186
2fdf6fe49
21602fc4c
2f60bf113
2087d062c
20ad003ac
21a77e8d6
210f10405
2f6d600bc
20ee31538
2169307a5
208dcf7ce
2011ff3d2
208760a91
2f756f55b
2112df1f4
2fe78fab1
20e5c03fa
20612ffe3
2ec180eac
2ee7b08d9
2fd24f5be
215340556
21226f964
21655f9b1
20bf4fbcb
20b200a74
2ffbc029a
2073601e3
20300f850
2fd6e0762
21103130c
2ea48eca8
2fe470e54
2f420f6c7
2fbdcf9ee
2e5e50761
2f3da1018
2023b061c
2f593f5ea
2fa3ffe6c
20debf4ef
2e85af545
210630d07
2f70ffaf6
2fee8097e
2fce31134
205570672
2019103f0
215621a63
2ecc5fc33
202b40aeb
2166bfd9a
2f1e1f9ec
205b5fa54
20262fac8
2f93dfd52
205630614
20676ea32
20911ffa6
20500fa95
2f819f027
2fe5afa5b
2ff881312
2ffd6f9bf
2f37ee8f8
2055dff3a
2fe610754
20c5cf7c4
2048409ab
20dc1fa2d
201ee07d8
2fa6df5cf
20f7afb0b
2f98cf782
205effd4b
2ff2eff99
2fccaface
2f86a0aa4
20be0064a
2043b0dee
2f1ca0316
2091e1008
2f2a1fb5d
2087ef039
2f569061c
21b3cf64e
2fa8c0c9e
2fa0c024c
2f4ddf155
206e0f9a8
2ff750c1c
2ff33007e
a02cd04ce
0fd3d0b48
000f20711
0ebeef54d
0014af986
0f09a08c3
0fe1b088a
0f293f935
009b90678
007a9104d
0f1c51557
02030f288
0f109ff30
0f8c80a31
00e80fd91
0f4e205e2
0e78100c3
0ff13fee6
0fc58f9e8
0f8ab083f
0067bf9a0
0e28eff08
0015e0ef4
000fa14c1
00809fe47
00034ff34
0f94d080a
003e5f4f9
0059cf0e2
0098f0605
00096f075
003350340
0fcd50f67
0fa73fe9f
00855faca
018bff999
0095304ff
012790a73
011200f90
021ae0ecd
016c7fb67
00a751506
0fbf0092e
02ac0f3cc
0025406aa
0f7e5fde2
00ea2f34d
0f52effcf
012d3ee38
007cef8c3
0f01001ea
0f80b0284
0eb86084e
006c70561
0035e034a
01738fc6b
0f748f8f4
01ac90b78
0f4b6f7ab
0089bfdf8
0fbcafba0
0f838fe5c
0fd56fcf4
0ffbafdc1
0e381ee9b
00724ff68
00cd806c7
0060907d6
00efa05c7
0f5a00ae4
0f690ede3
005100242
0fd75ecd0
0fe75018f
0fea8e25a
0f3d20071
0038ef053
0fe2ff4e0
0f40c0798
00ea0e751
00d67fb48
0fcdafbec
0ff97e718
0ff44ff74
0e470fa29
00f9c02fa
008081355
01075f749
0093df97d
009af0171
0f0e61004
0fce100ca
0f27cec01
00897fbe0
00dcef814
00c90028f
0ece1fb51
000d70a85
0fa72f382
0fa1711f9
0ec8803cb
00105e44a
0fe51e712
0fd96fe3f
0f55a0526
0008e09ef
008670805
004c005ce
001960fb2
0e6251103
0fd52f30e
0fada0060
0122204ff
00eacfe6d
0f799f2bc
00442f3a7
00a8ff785
0e78fef9e
015a4081c
0ff190345
01d92ff4d
0068e1087
0f8f2eec6
0179308f6
0f2fced2a
0ffda043c
0031704f1
0f94af86c
0e3b1060e
002780490
0f9a6fac8
0ff8304ca
0f8aeff55
00295fe1b
0f9eaf4f3
0fa58f9c7
0ffcb031a
0fe7ce7f8
0f185f876
002120a2d
0fff912aa
0ec81fa48
0f0b50097
0fa5df766
01598ffe2
0f9bbf878
0fa3a069e
008cf03e0
0e9cff846
004e50e36
00698fbb8
0efb3030f
0f0abf0b5
004a80946
0fd8cfc2a
02341f715
010430c55
0f4d504c2
0f6900066
0eab4f587
0ff29f796
0048e11be
0033801c0
0f72f0888
00cf8f776
0f499e6a1
011310e3f
0f2c3e5fe
0031e032d
0098bf128
0f9900f51
00c41ff25
00602f78c
001a2f970
0158afbe3
0f906ed20
0f8c3ecf2
00662fe4a
0ec3d07f6
00e47e9f8
00a33f589
00631fa5f
0fc27fbd5
0fa98f854
0ea00148f
001abfa4d
003fbfb7a
011fc037b
00567079b
0e5f3fa87
0f49902c4
011630054
0fbf1f8f6
00673ecb6
0f9b20ab5
0f1a70cf5
0f854fda5
0fb91fe1b
00c931a96
016670acd
0f6ef1368
00c47fa58
0fd18fa20
0fd521906
00f82f7fd
00481f704
0183b0ee2
0015e14bf
0f977e725
0fafd0bfc
0014f0af5
0fee50a5b
0fbbf10f3
0005b003f
0fcf111fa
0fd53fc04
00558eb3a
00efff2f1
00146f759
0ebad01cd
0ee79e95c
00fae0c99
007eff1b8
0fcae06aa
0057efb7a
0f30700c9
0f999f6bc
0ff64f972
0fbcf101a
0eb7e0e80
0f825f7e8
0152407a9
0ed0816e1
0f28ff973
0f38ffe38
0f0ae0339
0f8ebf679
0fdeffdbe
0f02beb24
00cc0fa04
0f8ace51c
0ffc8fbd4
006cf052d
007b30e21
00b4d031f
00505f28f
0fe8c0208
01c31f48c
0f53a0b11
0ff5af626
0f499f7d5
001fe004a
0099e0523
0fd8c15bb
0f7fa04b5
0f4c9ec57
000bcfca4
0f659faf5
014550070
00852fdfb
0f6420b79
003f824c0
0f894f606
0101cfb09
0ffd804dd
01869e6fe
0ed7805bc
00b32e6d6
0f3a6083d
00393ff20
0fd0b0983
0fb9e0eed
0f5cef38c
0f1edf8b5
0faf704e8
0fe6ef38c
0f78efe85
0f2cd03dc
00be9f20a
009290692
0fbeafee1
0f8070889
00427f490
0fd70ffce
009ee0507
0fcb30efd
0113f0c71
0f942ffe6
00213fbea
0f8cc1130
007fafd06
0fe6cfa9e
0f8fb0642
0eaaa0d33
0fde6055e
00d43021a
0ebd40d37
007db106c
0036a060a
00be10b4e
00367f59b
000d3032c
0f0fd1629
0fb2efdb8
0f9a3098f
0059a0a5f
0137e0d32
0fa11e9d2
00255fe25
0fb3a00e5
0fb7dffba
0027e0426
0dd96f2b1
0f48300dc
00bb0f732
0feb6ebfa
0110efb05
0fa570e69
0f772144a
002b9f3b2
0f4fff973
0f90fefca
008100d9c
0039df8d5
01024fbe4
006c517e1
0ed3d03be
000540919
007fa06bb
00491f752
0f0d301f1
002770a94
0f98106fd
00b7b07a3
0fee3048e
0f7f2fafd
00acdf490
0086cee01
00287fe09
0efb4ff4b
0010f0b79
0f50f1135
00ba9f665
0feb6ed52
0f376f5bd
0f80a105d
007a1f734
0ffae0247
0fac20c00
0fccc01b6
0fb5b00d0
002befd29
0f8331663
0f71a1578
0f7a6f05e
000a11684
0012e0d98
0005ef585
004e002da
0f30c0a2d
002dd06c7
00d29f5e5
006511d01
0080f06e7
00085029a
0f29b055e
0f497f667
0f7f90387
00122fec8
00f8601ae
0fc2706bb
009000823
00095ec23
0f4e4e9b2
0fed30851
0e2560eac
007dfe921
0fd1907c9
0fec10cd7
007bf1cc2
0069efafd
00ffdfb4d
0133ffcbb
00409ed13
0113bf7d8
0f8fff90a
0f1a703dc
0066811b2
0099af9d0
0f9daef1c
0f3cf0261
0f66a0a16
0ef64104d
00bb5fa38
0f890ef6d
00dc6fa59
0f6f70ae8
009a80532
0ffa118af
0031bfe45
0f8bef798
0fa7706a7
005121477
007fcfe82
003190903
0f272f850
00d47f9be
008dff904
0f1e80d6b
0eb07f630
0fa8b0bca
011621021
00312ef2c
0fd3af4f1
0ffb4fbb5
00b3e089f
0f8bd0538
0f57b04db
01722fe88
0fb2501d6
01a43f986
0006506d4
00492ea68
002491887
003d2fdae
0ffb41027
010830e52
0052f0467
0f1ccf7d4
00900f6ce
009fb085e
0f9930e88
004700ee3
0f7cbe4d2
0fe5a017e
0f274f2e8
00106ff26
0fe68f8d8
00ab7fec7
00e6e01c4
00ec20a88
0f229fda8
0f96003cc
006920300
000c3e7a7
00390ef82
00a600d84
01721fa02
0044205a2
00dcbfdaf
0f941f648
0f6e4f594
0ffbaecb3
0ffa3ff1c
0f7de06cd
0f2f60142
0ec58f9fd
0f535f6e3
012c5fc2d
000a50810
00189feaf
01295f2e2
0ef1006ee
000720f87
0f528f861
003cd0bae
0ee8a0b1c
00f5cf068
0eb9306be
0f691ff75
01408e40d
0f3be1e59
0f958070a
01bceeb71
00924fc84
0fe8503b9
0fec5fed2
00368fe6a
011ce0322
0fc0ff711
003b8e5b5
0ff78097a
00b550640
008b2f61a
0faec11d2
007120edb
0f62f08d2
0f5530be3
0050203dd
0fe400554
0fb7cf007
0038cfba1
0fa7a1b64
0f13df0e2
0087a0221
0048dfa74
00ae30376
00cb7efbc
0fae2fc0b
002c3edd2
0fc7ff359
0f5f1fd69
0ec33f256
0f9ce0c2c
0f290f436
0fd38053c
0f8a7fca8
0f476ffef
01105fba0
005390e2c
0fedb14a9
00360f1cc
810600721
e30000001
20596f9a4
20a4beea2
20c8e1639
2feb1132d
2ee9b09ed
2019dfee3
2f6900cb1
2fb1dfde5
205050a07
2ed080052
2f59203c7
2f9aefe14
2f8380cf2
2ef8b04f8
2027213e2
2eeebe4b7
2e9e40b45
2076f0581
20c5d02d5
2fb7e004a
2ef0be487
2f87effdd
2fac0f291
20c530daf
2f36f029e
2fe820303
2f8e60d2c
2f88ff0ae
2f8d8d816
2fb28e413
2f94f05d8
2f67ff9b8
201a210c4
20213e64e
20ef9ea1c
2115b06e5
2058f0514
2fe1c0109
2fb85fec0
205410ce6
2f5e8f87c
2ea2c0f85
213c80a75
2117eff62
205c613ab
21569f128
2044afc15
2fb2000f6
209adf06d
20561e401
2f2e6ff92
2037f028e
2f41ff744
2f63bf8b9
20116ec23
20c1809be
2fc960eff
2fe370605
2046bfa18
200f1f0e4
219910d16
2fa8af599
2f6a90f19
2e869f916
2f9e2f8a1
20694f23d
207240ebe
2fe35fb99
2135401e8
2f9f00dd6
21ca108f1
20242ff82
20035140a
214b70881
2f3bf150d
200760195
20092f7c5
200fefbb4
21695fc2d
2f0d00efc
208f5fa70
2015006d4
2f145fa96
202e706b2
2f5540b5c
206e8fd89
207cf03f3
20dc1002f
2fa54fbc1
20677006e
2011af7e4
2f655f1be
2008602e0
2e5f30c15
2edc1f2db
20b80fde0
2f9d11148
20f72f61c
200050498
2058707ad
20f85097c
2fd42f20f
2042f06e2
204260b1d
2f8a2075d
211510887
20837fe87
2fd85fce1
2006f116c
2f50408f6
2fb7d0b62
20907f38f
2fd01fd96
20e6f0efa
2f8ef1167
2f4641744
20f58f76e
2ec33f4ba
2ff91f508
205370d37
2f58def2b
2fc9afd1b
2ecd5f8fc
2fbdaffce
208c01649
2db470f41
2f7f60774
2f28801a0
202f00930
2083e0210
2f156eda0
2f96df961
20325f910
2fd9de88c
20d56f98a
205b6171d
208521aa9
20f951058
20430f3ea
2041c0d46
2f2defa87
2f403fe59
2e163f410
2f5510169
2016d0da1
21099ec1e
20b5a18ac
2ee16f66e
2f2f9f2ea
213870a34
2edd5e946
204f605c9
201c5eba7
2059af732
2f7d9145a
20371ec3c
2f87b0ad7
209330882
2f4e2faa8
2087c068b
2ff10fc68
2ff72047e
2fa7701c4
204a6180f
203d7ef34
203a5078f
207aaee98
2fd86ffbd
204e0ed34
204e2011d
20806e91f
2f6460671
2feb40145
2fbb502cd
207eb00e3
204ed0264
2026afe49
211a7f060
20596fd28
20597fb75
208b202c4
2f90cf7b1
2f5940c5a
2f90f10fb
2fd49119f
2fff60508
2008b07a4
2ee8405f9
2f6ff02ef
2f92cfbfe
20a8ff727
2087a011f
2f60e1bd2
20383128e
2f54d02f5
209d702a9
2f665fd4a
20027fb8d
219abf8c4
21390f804
20b80036a
2e4c006f3
20046f9da
2f8920c0c
2f657ea28
2fd9ef9a0
2e623095f
20e1f0dee
2ed2e0d6d
20734e559
205f70e24
2194b114f
211050f0e
2076cf973
204e2f35a
208b504eb
2f006091b
2f39af157
2097f0d37
2ff4cf876
2fc98ff59
2f855058e
2ff5cfa84
20b010187
204edebbe
2fc97eec3
2f86c1404
20146093b
20ebff914
2003ff455
2e9c30480
2fb5304a4
2f0870095
20db00840
207471616
216760367
20337f394
2f6880796
201a2f6f9
2f02d0ab4
2fce90080
20207131f
201b10375
20bd3030d
2fcfc09ab
2f580f3c4
20928e89b
204cd03f8
2fd4e084d
2f5bbf63d
212fcf59f
20a05f81a
20e26063b
20d7a027f
203e9f5b2
2f7490ec1
2eea91406
21251fc7d
2fdf5f858
20b59f6f6
2f7b407d4
207a00374
20daf03f4
2ede807eb
203ddf23d
202050e93
2020af3ef
2f73814e7
20efbfa6f
2f54bf688
2028a0b8c
2f1c90820
2fea105bb
21c1c012d
20c35fd5d
20377ecf7
206510475
200bfff79
2089604c9
2053810e0
2f977068f
2f1da04d7
2e9220986
20d66f3f4
2f072083a
20a710a93
20ba3f828
2ee68f789
2fbe6018c
2f667f9f2
204780e1e
2e4c4f6ef
2fb1cfce8
21a3708af
2ffa31b9f
2050cfdf1
207cef59b
2f18d03d3
2111003d5
2fbe014d1
2f0bbfc89
2f389fbff
217282711
20aeff2d8
202e50100
2f6f00cff
2004afa23
2fed60316
20c1b0bea
206c10a41
21079ebfc
200bf0807
2f9c70433
21ae8044d
2fa190618
2fe6bf5aa
20723f747
2049709c5
208d008e3
2fd48e524
2f8dc05f5
2fbce186e
215fc0888
2fe30fd2e
206dbf60e
2f323f6ed
2098c0c69
2ef6df41a
20c02fe6b
20428225b
2fd9a0033
2eee0f35f
20cbb0465
2f59e0854
2f08a053f
205291279
2ee490062
2e9150b89
2fe4cebb1
20d0009bc
20b6ef73e
20b19f12e
2f78c0304
20efe0c12
204c1f5b2
2fc17e93d
2fe51ff79
2f8e70cac
2f50c016d
20d3af3d2
2f99af235
2f58bf24c
20a28ef15
2fa53f189
2feccff21
2063f0e22
206fffaff
2f811e47b
2ef4cf3a9
20c94018c
2e3b1060c
2f95cf9d8
2e62f0b16
21c51f73e
2ef2afe04
2f1abfb5d
20400060f
2fc76fb8c
20739ff76
20397fc6b
2032b03e5
2e2fc0642
20488fc1d
20679e1dc
20654fdf4
20ba9fdf2
20613f598
2102d0617
2f891f8fa
2fc66f8cb
20fd0fed2
2f310e338
2fd5202f8
20ed4f3c7
2fa73fde1
2ffe90f39
2e8f50e37
2087a03a9
204b90200
209f701e4
2ecef008e
20356ea74
2f3a60b64
20df2f684
2f86d0dae
2fa9ce1db
2fe4ee3ac
20640f2a8
2fa711847
2f8ce04de
204480835
204ecf0b6
2fb550235
2f2ba0788
2f68afcc0
2fdfcfad2
20286118e
20722ee57
2efb1eb9a
214abf074
2f8bff1d1
2ff56f9b0
2fa56f1d4
215810956
2f95c1201
2f4ccfa2a
2055afc97
2f840011d
2f772f95e
202c7ebf7
2fc12f946
20338031a
2fe47ff88
20f84fcb7
2066a0819
21460f016
2faa60e0b
20cc708e7
20de6fa4f
20d210e5c
2035c0040
2fb51fc33
217cf00fc
20dadfab9
2fd62f99c
2ef3e07e1
200e807a1
216f6ea6d
20dbbfe67
20f700194
2f53ef8ef
2fa79febd
2f85902ec
2efbafdca
2030b00f5
20268ed99
2fa3dfe3e
2fb8e0118
2f13b0d2a
2f8fbf5bb
2efd6034c
2fecbf77b
2f3fe06be
2f4acf39d
2ed53f6c4
202130289
2f599f5c4
21655009f
20eddffef
2de09036d
2f402fb99
2f46dfd0d
2efc2ffc4
2008a0e23
20bbef69c
2ff05016e
2141cfdbb
2f9defb43
2faa40649
20a37fa01
2087efd5d
20356006f
204e3f89f
2091c1d4f
206d2ffa1
2157e03a2
2fa3004ab
203ddf8bf
2fc9af93b
2fc6e0a2d
2f9a2f1fa
2f7dc0e20
2fbd10eaa
20267fe1b
2160bf6ff
2090afbae
204f40260
20edbf94e
2fb73f746
2ffa5043b
2f9af083c
20bb2ff1b
2024ff6e2
2fa84ef4e
2083a001f
20f0b0c04
2e7a7fb25
2fab8fc53
20c801018
2f8bbfe74
204cff71d
2fba409f5
2f4c014cb
2ffc60b37
2089a036c
20522fffe
20851f479
20476f87a
2f0f80440
20135df78
2f7690276
a0084f22b
