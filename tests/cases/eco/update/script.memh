0100000000000003
0200000000000000
0500100000000000
0500110000000000
0500120000000000
0500130000000000
0500140000000000
0500150000000000
0500160000000000
0500170000000000
01001000ffffffff
01001100ffffffff
01001200ffffffff
01001300ffffffff
01001400ffffffff
0201000000000000
01001500ffffffff
01001600ffffffff
01001700ffffffff
0500100003ffffe0
0500110003ffffe0
0500120003ffffe0
0500130003ffffe0
0500140000000003
0500150000000000
0500160000000000
0500170000000000
0100100000000000
0100110000000000
0100120000000000
0100130000000000
0100140000000000
0202000000000000
0303000000000038
0301000000000039
030100000000003a
030100000000003b
030300000000003c
030100000000003d
030100000000003e
030100000000003f
0303000000000040
0301000000000041
0301000000000042
0301000000000043
0303000000000044
0301000000000045
0301000000000046
0301000000000047
0303000000000048
0301000000000049
030100000000004a
030100000000004b
030300000000004c
030100000000004d
030100000000004e
030100000000004f
0303000000000050
0301000000000051
0301000000000052
0301000000000053
0303000000000054
0301000000000055
0301000000000056
0301000000000057
0303000000000058
0301000000000059
030100000000005a
030100000000005b
030300000000005c
030100000000005d
030100000000005e
030100000000005f
0303000000000060
0301000000000061
0301000000000062
0301000000000063
0303000000000064
0303000000000078
0301000000000079
030100000000007a
030100000000007b
0303000000000088
03030000000000e2
03010000000000e3
0303000000000139
0302000000000800
0300000000000801
030300000000012c
030100000000012d
030100000000012e
030100000000012f
0303000000000130
0301000000000131
0301000000000132
0301000000000133
0308000000000038
0308000000000040
030800000000005f
0308000000000064
0308000000000079
0308000000000088
0300000000000800
030800000000012d
0400000000000000
0308000000000040
0308000000000046
0300000000000800
03080000000000e2
0100100000000833
0100110000000bcc
0100140000000001
0201000000000000
0500100000000820
0500110000000bc0
0500120000000000
0500130000000000
0500140000000001
030800000000003f
0308000000000040
0307000000000041
0305000000000042
030700000000005d
030500000000005e
030800000000005f
0308000000000060
030800000000003c
030c000000000041
030c00000000005e
0308000000000040
0100100000000780
0100110000000a1f
0100120000000900
0100130000000c7f
0100140000000003
0201000000000000
030800000000003b
030300000000003c
030100000000003d
0307000000000040
0305000000000041
0307000000000050
0305000000000051
030700000000005f
0303000000000063
0308000000000064
030c000000000040
0308000000000063
0100100000000780
0100110000000a1f
0100120000000a00
01001300000009ff
0100140000000002
0201000000000000
030c000000000040
030700000000004f
030c000000000050
030c000000000051
0100140000000000
0202000000000000
0100100000001100
010011000000111f
0100140000000001
0201000000000000
0307000000000088
03080000000000e2
030c000000000088
0100100000001c40
0100110000001c7f
0100140000000001
0201000000000000
03070000000000e2
03050000000000e3
0308000000000139
0100100000000f20
0100110000000f3f
0100120000010000
01001300000101ff
0100140000000003
0201000000000000
0308000000000078
0306000000000079
0304000000000079
030800000000007a
0307000000000800
0305000000000801
0307000000000805
030c000000000800
0100000000000000
0200000000000000
031000000000012d
0100100000002580
01001100000025ff
0100140000000001
0201000000000000
0100000000000001
0200000000000000
030300000000012c
030100000000012d
0308000000000130
0308000000000131
030800000000012c
0307000000000044
0305000000000045
0700000000000000
0500100000000000
0500110000000000
0500120000000000
0500130000000000
0500140000000000
0500000000000000
0310000000000044
0800000000000000
030c000000000044
0305000000000046
0305000000000047
030c000000000800
0308000000000130
0100100000000c00
0100110000000c20
0200000000000000
0600000000000000
0500100000000c00
0500110000000c20
0500120000000000
0500130000000000
0500140000000000
0307000000000044
0303000000000060
0301000000000061
0307000000000800
0303000000000130
0100140000000001
0201000000000000
0303000000000060
0301000000000061
0301000000000062
030c000000000044
0100120000000000
0100130000000000
0100140000000001
0100000000000003
0200000000000000
0303000000000062
0307000000000044
0303000000000130
0000000000000000
