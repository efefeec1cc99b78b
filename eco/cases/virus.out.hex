000000800
083487d43
084647c2d
0858c7b0a
086ba79de
087ea78af
089167781
08a3a7659
08b50753b
08c55742c
08d437332
08e177251
08ecc718c
08f6070e7
08fcf7065
090197008
0903a6fd3
090336fc5
090046fe1
08fad7024
08f30708e
08e8f711e
08dcc71d0
08cec72a2
08bf27390
08ae27495
089c075af
0889376d6
0875d7808
086257940
084ef7a77
083c17bab
0829e7cd4
0818a7df0
080897efb
080007fe4
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
0803f7ff4
0809c7f93
080ef7f3a
081377eed
081727eab
081a07e76
081c27e4f
081d57e35
081dd7e26
081da7e24
081cd7e2d
081b67e3e
081997e59
081757e7a
0814e7ea0
081237ec9
080f77ef4
080cd7f20
080a47f49
0807e7f71
0805d7f95
080407fb3
080297fcd
080187fe2
0800d7ff0
080097ff7
080097ff9
080107ff6
0801a7fec
080297fe0
0803b7fcf
0804e7fbd
080647fa9
080787f93
0808d7f7e
080a07f6a
080b17f59
080be7f4a
080c87f3e
080cd7f36
080cf7f33
080cb7f33
080c47f39
080b87f43
080a87f51
080947f62
0807e7f78
080657f8f
0804a7faa
0802d7fc6
080107fe2
080007ffb
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080117ffb
0801d7fe8
080187fe5
080057ff1
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080007fff
080567ff1
0813d7f3b
882397e49
183487d43
184647c2d
1858c7b0a
186ba79de
187ea78af
189167781
18a3a7659
18b50753b
18c55742c
18d437332
18e177251
18ecc718c
18f6070e7
18fcf7065
190197008
1903a6fd3
190336fc5
190046fe1
18fad7024
18f30708e
18e8f711e
18dcc71d0
18cec72a2
18bf27390
18ae27495
189c075af
1889376d6
1875d7808
186257940
184ef7a77
183c17bab
1829e7cd4
1818a7df0
180897efb
180007fe4
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
1803f7ff4
1809c7f93
180ef7f3a
181377eed
181727eab
181a07e76
181c27e4f
181d57e35
181dd7e26
181da7e24
181cd7e2d
181b67e3e
181997e59
181757e7a
1814e7ea0
181237ec9
180f77ef4
180cd7f20
180a47f49
1807e7f71
1805d7f95
180407fb3
180297fcd
180187fe2
1800d7ff0
180097ff7
180097ff9
180107ff6
1801a7fec
180297fe0
1803b7fcf
1804e7fbd
180647fa9
180787f93
1808d7f7e
180a07f6a
180b17f59
180be7f4a
180c87f3e
180cd7f36
180cf7f33
180cb7f33
180c47f39
180b87f43
180a87f51
180947f62
1807e7f78
180657f8f
1804a7faa
1802d7fc6
180107fe2
180007ffb
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180117ffb
1801d7fe8
180187fe5
180057ff1
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180007fff
180567ff1
1813d7f3b
982397e49
283487d43
284647c2d
2858c7b0a
286ba79de
287ea78af
289167781
28a3a7659
28b50753b
28c55742c
28d437332
28e177251
28ecc718c
28f6070e7
28fcf7065
290197008
2903a6fd3
290336fc5
290046fe1
28fad7024
28f30708e
28e8f711e
28dcc71d0
28cec72a2
28bf27390
28ae27495
289c075af
2889376d6
2875d7808
286257940
284ef7a77
283c17bab
2829e7cd4
2818a7df0
280897efb
280007fe4
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
2803f7ff4
2809c7f93
280ef7f3a
281377eed
281727eab
281a07e76
281c27e4f
281d57e35
281dd7e26
281da7e24
281cd7e2d
281b67e3e
281997e59
281757e7a
2814e7ea0
281237ec9
280f77ef4
280cd7f20
280a47f49
2807e7f71
2805d7f95
280407fb3
280297fcd
280187fe2
2800d7ff0
280097ff7
280097ff9
280107ff6
2801a7fec
280297fe0
2803b7fcf
2804e7fbd
280647fa9
280787f93
2808d7f7e
280a07f6a
280b17f59
280be7f4a
280c87f3e
280cd7f36
280cf7f33
280cb7f33
280c47f39
280b87f43
280a87f51
280947f62
2807e7f78
280657f8f
2804a7faa
2802d7fc6
280107fe2
280007ffb
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280117ffb
2801d7fe8
280187fe5
280057ff1
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280007fff
280567ff1
2813d7f3b
a82397e49
383487d43
384647c2d
3858c7b0a
386ba79de
387ea78af
389167781
38a3a7659
38b50753b
38c55742c
38d437332
38e177251
38ecc718c
38f6070e7
38fcf7065
390197008
3903a6fd3
390336fc5
390046fe1
38fad7024
38f30708e
38e8f711e
38dcc71d0
38cec72a2
38bf27390
38ae27495
389c075af
3889376d6
3875d7808
386257940
384ef7a77
383c17bab
3829e7cd4
3818a7df0
380897efb
380007fe4
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
3803f7ff4
3809c7f93
380ef7f3a
381377eed
381727eab
381a07e76
381c27e4f
381d57e35
381dd7e26
381da7e24
381cd7e2d
381b67e3e
381997e59
381757e7a
3814e7ea0
381237ec9
380f77ef4
380cd7f20
380a47f49
3807e7f71
3805d7f95
380407fb3
380297fcd
380187fe2
3800d7ff0
380097ff7
380097ff9
380107ff6
3801a7fec
380297fe0
3803b7fcf
3804e7fbd
380647fa9
380787f93
3808d7f7e
380a07f6a
380b17f59
380be7f4a
380c87f3e
380cd7f36
380cf7f33
380cb7f33
380c47f39
380b87f43
380a87f51
380947f62
3807e7f78
380657f8f
3804a7faa
3802d7fc6
380107fe2
380007ffb
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380117ffb
3801d7fe8
380187fe5
380057ff1
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380007fff
380567ff1
3813d7f3b
b82397e49
