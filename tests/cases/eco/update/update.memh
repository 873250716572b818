@00000e0b
00
80
79
98
ec
d7
6f
76
e6
57
68
30
5b
88
ba
4e
7c
07
37
e8
53
7b
84
bb
6a
55
16
8b
0e
d0
05
62
58
ca
@00001767
00
80
98
3e
a8
66
d4
4f
dd
5e
d4
10
8c
45
45
66
bf
0c
91
91
08
82
4a
06
f9
1c
2f
13
08
29
a5
0f
b3
92
00
80
fd
d2
76
c2
8a
e6
31
f1
ac
61
31
08
a5
f4
1e
30
8d
7f
52
62
7a
bd
10
8b
fd
75
25
1d
2e
26
b5
bb
@0000202f
00
80
a5
18
24
a5
08
e9
18
d9
2c
7d
cd
dd
2a
c0
df
76
a4
16
c1
30
f0
e5
dc
da
33
d3
1e
c5
a4
6b
1f
5e
@0000d380
00
00
04
70
a0
96
01
00
6f
00
04
7c
a0
97
01
00
e5
00
04
58
db
e6
01
00
4f
01
04
74
dd
46
01
00
b8
01
04
6c
1d
a8
01
00
2a
02
04
68
56
c5
01
00
8b
02
04
7c
5d
46
01
00
f4
02
04
74
1c
d5
01
00
@0000d3f0
ff
ff
ff
ff
ff
ff
ff
ff
@0000e300
5e
03
04
6c
5b
c7
01
00
cd
03
04
50
5a
a4
00
00
16
04
04
28
8a
a2
00
00
3e
04
04
28
8a
a2
00
00
@00040000
76
06
54
4e
93
fa
54
d8
c3
57
9e
49
76
ba
00
93
46
b3
20
ab
10
b6
ee
af
e3
48
f6
f8
86
08
a9
9a
3c
b2
e2
40
d3
b0
3d
c3
97
d9
75
e0
e1
f9
5b
9f
84
ae
36
60
b4
9e
94
f8
3b
0c
a6
00
65
06
57
1d
62
8e
cc
57
25
2c
d3
f4
67
a8
e8
f2
e7
67
00
b3
9b
c4
24
d8
ba
00
56
06
dc
cb
0b
51
75
60
82
ae
80
a8
d0
81
37
4c
96
33
80
b3
af
61
af
bd
60
69
07
5f
2f
c5
9e
df
89
fb
dc
00
7f
3b
98
2f
3e
10
c9
a3
bb
3a
e8
76
28
7f
52
f9
06
8f
9e
00
96
08
8f
bf
62
34
ba
c0
b7
e2
7d
9f
7f
25
5d
56
00
b7
dc
f8
be
fa
0e
4d
30
7d
ea
ec
7f
d2
dd
00
67
06
6d
67
11
be
56
26
80
6b
b7
45
76
ec
e0
d3
07
a0
cd
d0
84
b7
a1
f5
ff
67
82
87
63
30
67
05
e1
f6
90
e1
8e
82
20
8d
e9
5a
a8
8e
00
b5
10
38
24
20
84
40
ca
48
40
25
06
f5
de
ac
00
00
00
00
54
49
df
d0
a6
00
7f
3f
d2
9d
6e
d1
40
66
07
91
d7
48
0f
46
10
a8
0f
47
ad
94
c0
c1
cf
c6
8b
c4
ac
c0
c1
b7
a8
36
82
34
67
06
7f
af
d4
9a
3b
d7
c0
93
bf
84
57
1c
98
c9
9b
be
36
9d
60
8e
82
4c
ae
eb
20
77
07
6d
7e
62
5a
7a
26
00
8e
8d
83
0f
77
e0
00
83
2e
ec
30
5c
e7
30
93
47
5a
75
f3
b7
80
87
06
b5
e7
58
24
e6
f3
10
57
25
65
be
87
b6
fb
30
6e
2d
41
fb
b6
00
6e
8b
84
17
5e
00
77
07
c3
cb
aa
c9
28
ba
80
6e
74
ac
d7
a2
90
80
b4
ea
33
0f
97
c4
00
5c
f7
5a
f9
2b
00
68
06
e1
f5
3e
37
f2
ae
86
20
5c
57
46
f2
21
40
5d
0f
4e
7a
88
52
57
04
c3
79
e0
65
05
6c
58
86
bb
58
c3
bb
f1
88
de
94
54
44
b5
10
00
00
00
66
06
54
49
9f
d2
a6
00
6d
5a
24
9c
ba
28
6b
a8
59
e4
d1
40
7e
e6
eb
1f
b9
bc
d0
68
06
e1
cb
fc
be
95
9c
fd
50
dc
84
7a
47
ae
20
c3
9b
19
b9
c4
1e
93
de
d8
66
4c
fa
c0
87
07
83
cb
f4
cb
30
dc
40
93
43
79
2d
f1
f7
7d
a0
5f
96
e4
d9
2f
3b
30
e1
f4
2d
7e
0a
e7
cb
38
66
05
b3
42
8a
5a
82
50
57
1c
9b
05
5c
c0
5d
6d
f1
53
18
83
ab
52
d6
6e
26
00
66
06
6e
6c
28
b9
f7
00
53
51
17
bd
be
00
6f
79
7d
ad
ed
90
83
45
e8
63
db
00
55
04
8d
e9
51
51
18
b5
10
08
90
80
68
0e
03
c0
ea
73
12
18
50
78
24
06
a4
14
80
00
00
00
54
49
df
d0
a6
00
c9
a3
8d
23
e5
4a
c0
67
06
c9
ef
ef
33
07
54
34
c9
e2
e5
8a
ed
84
6d
cb
0c
b5
7d
d4
c1
c1
8d
9a
6e
94
80
87
07
82
ad
13
27
b4
b9
30
c2
f7
36
18
fb
ff
4e
70
c3
f2
f9
46
0e
d3
18
b3
03
58
df
26
26
80
67
06
b3
cf
be
c9
34
6e
00
a8
e8
f6
bc
23
c0
b2
e6
b1
b9
94
52
7e
9f
8c
96
fe
2f
ee
c6
66
05
5c
0e
b5
76
78
80
81
cc
e3
0e
d7
3c
8d
e9
45
44
40
b5
10
7a
19
63
c0
23
06
6a
00
00
00
00
54
4e
93
fa
54
d8
d3
42
95
9c
fd
f9
c0
68
07
e1
f0
7b
ce
19
2d
66
00
5a
12
a5
92
eb
40
57
84
e1
f4
29
7d
78
5e
4d
72
4d
04
00
76
07
b5
ad
40
7f
2d
e0
5a
b2
b3
0f
27
3e
10
5c
cc
49
66
ee
f4
c0
8d
e9
5a
a8
8e
00
24
06
b5
10
00
00
00
00
54
49
9f
d2
a6
00
6b
77
d9
26
8d
64
78
06
b6
f7
fb
fe
8a
ed
ef
ce
7f
3f
d4
9e
4a
16
27
92
d7
8e
2a
42
00
7e
ad
69
ec
a4
20
66
06
5b
90
8d
b9
8a
60
c9
a2
ec
ed
b9
44
d7
74
a5
53
2c
00
92
8e
ec
eb
de
6f
b0
75
07
54
46
69
d6
1e
5c
f7
26
93
db
b9
30
92
ad
e6
b6
a5
69
80
a9
4c
7a
09
78
00
86
07
54
d6
1b
ad
0b
00
b7
e2
7d
47
0e
0c
fb
cd
b3
95
bb
36
9c
23
c0
5c
ed
63
26
c0
00
67
08
5d
9e
c1
2d
6d
d8
00
57
2e
33
72
82
42
7f
ae
c4
c9
38
9b
d3
00
8d
e9
51
51
18
24
06
b5
10
00
00
00
00
54
49
df
d0
a6
00
83
1f
3c
7e
f0
c0
76
05
5b
b8
c8
f9
fb
e8
b7
4f
ed
f3
f0
e8
a0
6d
ca
e2
94
c0
5e
c6
eb
23
7a
50
45
04
54
44
b5
10
00
a2
05
20
a4
a4
14
80
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
22
02
00
00
00
00
00
00
00
00
