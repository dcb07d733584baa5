Runs
====

Each run that decided something has a record here. Area is standard-cell area without macros. Hold is
at FF before the clock tree, where ideal clocks make it a rough figure. Overflow and DRC are blank until
routing.

=====  ======================  =========  ==========  ============  ===========  =========  ========  ===  ============  ===========
run    level, stage            commit     WNS SS ps   TNS SS ns     hold FF ps   overflow   DRC       ok   area um2      note
=====  ======================  =========  ==========  ============  ===========  =========  ========  ===  ============  ===========
R01    engine, synthesis       7fe4805    \-          \-            \-           \-         \-        \-   8,640         depth 9 chosen
R02    engine, placement       7fe4805    -709        -1,162        -7.0         \-         \-        no   11,450        depth 12
R03    engine, scan netlist    c759cd4    +125        0             \-           \-         \-        yes  \-            ideal wires
R04    engine, placement       c759cd4    +20.9       0             -4.2         \-         \-        yes  9,211         3:1 outline
R04    top, placement          c759cd4    +182.4      0             -6.6         \-         \-        yes  2,865         own logic
R05    engine, clock tree      c759cd4    +6.8        0             -2.6         116 edges  \-        no   \-            grt failed
R06    engine, clock tree      22fba1a    +3.0        0             -5.2         \-         \-        yes  \-            pins to channels
R06    engine, global route    22fba1a    -972.0      -48.98        -378.1       0          \-        no   10,253        route failed
R07    top, final              787e5af    -30.8       -0.09         -65.4        0          0          no   3,808         routed
R08    engine, final           a428d71    -706.1      -52.77        -79.0        0          0          no   10,163        routed
R09    top, final              a428d71    -23.4       -0.04         -110.0       0          0          no   4,153         engine views
R10    top, detailed route     a7aba6f    -9.7        -0.03         -13.0        0          0          no   4,200         3:1, IR 1.2%
R11    engine, placement       ab35fec    +21.5       0             -8.8         \-         \-        yes  9,748         fenced, A
R11    engine, global route    0bde96a    -304.8      -15.01        -110.5       0          \-        no   10,860        old RTL, A
R11    engine, placement       cecbe73    +14.9       0             -9.9         \-         \-        yes  10,208        new RTL, D
R11    engine, clock tree      cecbe73    -9.0        -0.02         +4.5         \-         \-        yes  10,882        skew 67 ps, D
R11    engine, global route    71de5ae    \-          \-            \-           168        \-        no   \-            overflow, D
R11    engine, clock tree      8f82c8b    -11.3       \-            -5.6         \-         \-        yes  \-            skew 183 ps, D3b
R12    top, global route       338920b    -93.9       -0.22         -4.8         0          \-        no   3,736         engine D views
R12    top, detailed route     338920b    \-          \-            \-           0          0          no   3,736         45 min, 10.8 GB
R13    engine, clock tree      f003190    -43.5       \-            +3.5         \-         \-        yes  \-            skew 113 ps, M
R13    engine, global route    f003190    -187.2      -3.60         -24.1        0          \-        no   11,605        no overflow, M
R14    top, global route       f003190    -76.9       -0.24         +1.2         0          \-        no   3,969         engine M views
R14    top, detailed route     f003190    -48.1       \-            -55.4        0          0          no   \-            ECO stopped
R15    engine, global route    b6b78e5    +2.2        0             -77.2        0          \-        no   11,413        upper layers, G1
R15    engine, detailed route  b6b78e5    \-          \-            \-           0          479       no   \-            18 iterations, stalled
R15    top, ECO round 0        b6b78e5    \-          \-            \-           0          463       no   \-            from the guides
R16    engine, clock tree      92350d7    -43.5       -0.45         +3.5         \-         \-        yes  \-            as M, V1
R16    engine, clock tree      08de9b9    -21.1       -0.09         +3.7         \-         \-        yes  \-            macro bufs, V2
R16    engine, global route    08de9b9    +10.1       0             -1.1         0          \-        no   11,280        macro bufs, V2
R16    engine, detailed route  08de9b9    \-          \-            \-           0          21,796    no   \-            2 iterations, V2
R16    engine, placement       08de9b9    +20.4       0             -10.5        \-         \-        yes  \-            density 0.54, P1
R16    engine, clock tree      08de9b9    +4.6        0             +4.3         \-         \-        yes  \-            density 0.54, P1
R16    engine, global route    08de9b9    -33.6       -2.51         -12.1        0          \-        no   \-            GRT-0183, P1
R16    engine, placement       08de9b9    -12.9       -0.06         -11.8        \-         \-        no   \-            density 0.50, P3
R16    top, global route       08de9b9    -89.1       -0.15         -8.6         0          \-        no   \-            engine V2 views
R17    engine, global route    94df7f1    -143.7      \-            \-           0          \-        no   \-            res-aware off, P1b
R17    engine, global route    94df7f1    -130.0      \-            \-           0          \-        no   \-            both off, P1c
R17    engine, global route    94df7f1    \-          \-            \-           0          \-        no   \-            GRT-0183, P1a, P1e
R17    engine, global route    147e9b4    +10.1       0             -43.0        0          \-        no   11,296        0.54, P1g
R17    engine, detailed route  08de9b9    \-          \-            \-           0          21,505    no   \-            3 iterations, V2
R17    engine, detailed route  147e9b4    \-          \-            \-           0          13,508    no   \-            2 iterations, P1g
R17    top, clock tree         94df7f1    -84.8       -26.30        -111.2       \-         \-        no   \-            ports ungated, T2
R18    engine, detailed route  147e9b4    \-          \-            \-           0          1         no   \-            21 iterations, P1g
R18    top, clock tree         58f13b8    -55.1       -13.95        -175.0       \-         \-        no   \-            port leaves, T3d
R18    top, global route       58f13b8    -94.6       \-            -269.6       0          \-        no   \-            stopped, T3d
R18    top, clock tree         58f13b8    -47.9       -3.66         -153.0       \-         \-        no   \-            one branch, T3e
R18    top, clock tree         58f13b8    -14.3       -0.98         -153.0       \-         \-        no   \-            2-D leaves, T3f
R18    top, global route       58f13b8    -72.4       -1.58         -162.2       0          \-        no   \-            round 1, T3f
R19    engine, route round 1   91d5cb4    \-          \-            \-           0          18        no   \-            427 read back
R19    engine, sign-off probe  91d5cb4    -112.4      -9.04         -44.0        0          18        no   11,296        before ECO
R20    engine, route round 2   91d5cb4    \-          \-            \-           0          38        no   \-            555 read back
R20    top, clock tree         0421f8a    -44.5       -7.20         -23.5        \-         \-        no   \-            far groups, T4p
R20    top, global route       0421f8a    -58.2       -12.93        -70.0        0          \-        no   \-            far groups, T4p
R20    engine, ECO round 0     0421f8a    -114.7      \-            -43.8        179        38        no   \-            ECO grt stopped
R21    engine, ECO round 0     2731722    -114.7      \-            -43.8        \-         47,210    no   \-            route stopped
R21    engine, sign-off        fdd53c0    -114.7      -9.07         -43.8        0          38        no   11,105        ECO_ROUNDS=0
R21    engine, global route    51ceb87    \-          \-            -43.0        \-         \-        no   \-            G1, stopped
R21    engine, global route    3b6471a    \-          \-            -65.6        \-         \-        no   \-            G1b, crashed
R22    engine, global route    f67625e    +10.0       0             -15.8        0          \-        no   \-            clock M5-M6, E1
R22    engine, global route    f67625e    \-          \-            \-           \-         \-        no   \-            E2, stopped
R22    engine, global route    f41478b    -46.5       -0.29         -19.3        \-         \-        no   \-            last round, E3
R22    engine, global route    f41478b    +10.0       0             -19.3        \-         \-        no   \-            sizing, E4
R22    engine, global route    f41478b    +10.0       0             -19.3        0          \-        no   \-            one piece, E5
R22    top, clock tree         3668646    -56.5       -11.29        -74.0        \-         \-        no   \-            R21 views, T5
R22    top, clock tree         3668646    -252.4      -26.42        -109.2       \-         \-        no   \-            one branch, T5b
R22    top, clock tree         3668646    -231.0      -2.41         -95.3        \-         \-        no   \-            token fence, T6
R22    top, clock tree         f67625e    -31.9       -2.07         -82.5        \-         \-        no   \-            sub-branches, T5c
R22    top, global route       f67625e    -85.8       -18.84        +2.0         0          \-        no   \-            T5c
R22    top, detailed route     f41478b    \-          \-            \-           0          0          no   \-            62 min, T5c
R22    top, sign-off           5c00a56    -44.5       -6.27         -20.4        0          2          no   4,185         R21 views
R23    engine, clock tree      bd4cde4    +4.6        0             +4.3         \-         \-        yes  10,996        empty build
R23    engine, global route    bd4cde4    +10.0       0             -19.3        0          \-        no   11,787        as E5
R23    top, global route       d303408    -73.8       -14.14        +6.8         0          \-        no   \-            cts views
R23    top, global route       f78f8b0    -128.3      -0.39         +4.6         0          \-        no   \-            fences, T7c
R24    engine, detailed route  bd4cde4    \-          \-            \-           0          31        no   \-            21 iterations
R24    engine, sign-off        c6abf3c    -154.9      -20.58        -30.0        0          31        no   11,596        ECO_ROUNDS=0
R24    top, global route       1e63e0d    -0.7        0             -3.3         0          \-        no   \-            repeaters
R24    top, sign-off           7aee305    -15.9       -0.50         +0.4         0          2         no   4,125         R24 views
=====  ======================  =========  ==========  ============  ===========  =========  ========  ===  ============  ===========
