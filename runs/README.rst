====
Runs
====

Every layout and sign-off run that decided something is listed below, with
its record. Timing figures are at SS in ``func`` from the flow's own
report after extraction unless the record says otherwise, hold over all
three corners. The DRC column counts the router's own markers, and the
KLayout deck's count stands in the sign-off records. The full1 and full2
rows give sign-off's own figures: hold is the worst of both modes, and area
is the standard-cell area without fill. A commit
marked ``+`` ran with the changes of its record on top of that commit. From
pnr-5 on, the flow's final report times propagated clocks, where it had
timed ideal ones. From closure-1 on, WNS, hold and area are sign-off's own
figures; (1) marks a run of the slack and electrical groups alone.

===========  ==========  ==============  ===========  ========  ===========  ===========  =====  ===========  ===================
Run          Commit      Stage reached   WNS (ps)     TNS (ns)  Hold WNS     Overflow     DRC    Area (um2)   Record
                                                                (ps)         (tracks)
===========  ==========  ==============  ===========  ========  ===========  ===========  =====  ===========  ===================
synth-1      ba5b138     synthesis       +5           n/a       n/a          n/a          n/a    17,927       ``synth-1.rst``
ci-1         7367f6c     placement       n/a          n/a       n/a          n/a          n/a    n/a          ``ci-1.rst``
pnr-1        7367f6c     GDS             +85          0         -16.5        20           0      n/a          ``pnr-1.rst``
rtlfix-0     82d788e     placement       -50.3        -3.67     n/a          n/a          n/a    18,474       ``rtlfix.rst``
rtlfix-3     6865be2     placement       +1.3         0         n/a          n/a          n/a    18,153       ``rtlfix.rst``
pnr-2        7367f6c     GDS             +85.1        0         -14.6        19           0      18,474       ``pnr-2.rst``
pnr-3        7367f6c+    GDS             +91.8        0         -9.4         19           0      18,463       ``pnr-3.rst``
pnr-4        7367f6c+    GDS             +95.2        0         -14.3        11           0      18,463       ``pnr-4.rst``
full1        7367f6c+    sign-off        +14.9        0         -122.4       11           0      10,055       ``signoff-1.rst``
pnr-5        a72a33b+    GDS             +48.9        0         -11.2        27           0      18,226       ``pnr-5.rst``
full2        a72a33b+    sign-off        -3.7         -0.008    +6.8         27           0      10,291       ``signoff-2.rst``
pnr-6        a72a33b+    GDS             +79.8        0         -12.2        19           0      18,238       ``pnr-6.rst``
ci-2         a72a33b     placement       n/a          n/a       n/a          n/a          n/a    n/a          ``ci-2.rst``
orient-1     8ce25bf     placement       -69.2        -1.96     n/a          n/a          n/a    n/a          ``orient-1.rst``
ci-3         8ce25bf     placement       n/a          n/a       n/a          n/a          n/a    n/a          ``ci-2.rst``
pnr-7        8ce25bf     GDS             +55.9        0         n/a          52           0      18,278       ``signoff-3.rst``
full3        8ce25bf     sign-off        +19.8        0         +8.0         52           0      10,494       ``signoff-3.rst``
region-2     e95bcd8+    placement       +14.5        0         n/a          n/a          n/a    n/a          ``orient-1.rst``
full4        2029999     sign-off        n/a          n/a       n/a          43           0      n/a          ``orient-1.rst``
views-2      a4c7916+    views           n/a          n/a       n/a          n/a          n/a    n/a          ``views-2.rst``
closure-1    eefd5b0     sign-off (1)    +33.1        0         +4.8         52           0      n/a          ``closure.rst``
place-n1     6b91d29+    placement       -31.5        n/a       n/a          n/a          n/a    n/a          ``closure.rst``
closure-2    8fffcea     sign-off        +13.3        0         +6.1         101          0      10,446       ``closure.rst``
closure-3    8fffcea     record          +13.3        0         +6.1         101          0      10,446       ``closure.rst``
release-1    4a802a4     sign-off        +13.3        0         +6.1         101          0      10,446       ``release.rst``
closure-4    4a802a4     record          n/a          n/a       n/a          n/a          n/a    n/a          ``release.rst``
release-2    809e822     sign-off        +13.3        0         +6.1         101          0      10,446       ``release.rst``
release-3    809e822     release         +13.3        0         +6.1         101          0      10,446       ``release.rst``
views-3      809e822+    views           n/a          n/a       n/a          n/a          n/a    n/a          ``views-3.rst``
holddiag-1   809e822     diagnosis       n/a          n/a       n/a          n/a          n/a    n/a          ``holddiag-1.rst``
park-1       4ab2a70+    sign-off (1)    +21.0        0         +7.9         25           0      10,670       ``park-1.rst``
record-5     cad94c6+    record          +21.0        0         +7.9         25           0      10,670       ``park-1.rst``
ci-4         1f89b6f     placement       n/a          n/a       n/a          n/a          n/a    n/a          ``release11.rst``
release-4    1f89b6f     sign-off        +21.0        0         +7.9         25           0      10,670       ``release11.rst``
release-5    1f89b6f     release         +21.0        0         +7.9         25           0      10,670       ``release11.rst``
ci-5         2e5d870     placement       n/a          n/a       n/a          n/a          n/a    n/a          ``release11.rst``
start-1      b1bfb7c     routing         n/a          n/a       n/a          25           0      n/a          ``eco-1.rst``
eco-1        b1bfb7c     ECO, GDS        +7.1 (GR)    0         n/a          727          0      n/a          ``eco-1.rst``
eco-2        b1bfb7c+    ECO, GDS        +6.5 (GR)    0         n/a          n/a          0      n/a          ``eco-1.rst``
eco-3        a776681     ECO, GDS        +12.5 (GR)   0         n/a          45           0      n/a          ``eco-1.rst``
eco-3s       a776681     sign-off (1)    +11.9        0         +7.9         45           0      10,844       ``eco-1.rst``
record-6     ffceda4     record          +11.9        0         +7.9         45           0      10,844       ``eco-1.rst``
ci-6         066d48b     ECO, final      n/a          n/a       n/a          n/a          n/a    n/a          ``release12.rst``
release-6    cbab6a9     sign-off        +11.9        0         +7.9         45           0      10,844       ``release12.rst``
release-7    cbab6a9     release         +11.9        0         +7.9         45           0      10,844       ``release12.rst``
fp-0..5      f2ec5b1+    global route    see record   n/a       n/a          1 to 59      n/a    n/a          ``floorplan-1.rst``
pnr-9        906249a     GDS             +30.9 (GR)   0         n/a          8            0      n/a          ``floorplan-1.rst``
bound-1      6527976+    bound checks    n/a          n/a       n/a          n/a          n/a    n/a          ``tb/README.rst``
synth-r12    cbab6a9     synthesis       n/a          n/a       n/a          n/a          n/a    16,541       ``release20.rst``
gr-1..3      e106117+    global route    see record   n/a       n/a          5 to 601     n/a    n/a          ``floorplan-1.rst``
release-8    e106117     sign-off        +28.1        0         +4.7         11           0      10,692       ``release20.rst``
trace-1      cbab6a9     scan trace      n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
skew-1       e106117     timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
lef-1        cbab6a9     LEF abstract    n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
record-7     eb26d91     record (fail)   n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
record-8     7f9afc4     record          +28.1        0         +4.7         11           0      10,692       ``release20.rst``
ci-7         cf50cb1     CI              n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
release-9    d91e409     sign-off        +28.1        0         +4.7         11           0      10,692       ``release20.rst``
release-10   d91e409     release         +28.1        0         +4.7         11           0      10,692       ``release20.rst``
drc-2, -3    d91e409     DRC draws       n/a          n/a       n/a          n/a          0      n/a          ``release20.rst``
views-4      d91e409     views           n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
cov-1        7883448     coverage        n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
bench-1      7883448     bench           n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
mut-1        7883448     mutants         n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
ci-8         4aee228     CI              n/a          n/a       n/a          n/a          n/a    n/a          ``release20.rst``
scanports-1  b9a300e     timing          n/a          n/a       n/a          n/a          n/a    n/a          ``scanports-1.rst``
cov-2        0c9de05     coverage        n/a          n/a       n/a          n/a          n/a    n/a          ``tb/README.rst``
bench-2      eeb17f7     bench           n/a          n/a       n/a          n/a          n/a    n/a          ``tb/README.rst``
mut-2        ac6dcf4     mutants         n/a          n/a       n/a          n/a          n/a    n/a          ``tb/README.rst``
start-2      a68cb77     route           n/a          n/a       n/a          11           0      n/a          ``release21.rst``
eco-4        a68cb77     ECO (1)         +17.0        0         +4.7         n/a          0      n/a          ``release21.rst``
record-9     a68cb77     sign-off        +17.0        0         +4.7         n/a          0      10,901       ``release21.rst``
eco-5        0d628b6+    ECO (1)         +2.9         0         +4.8         n/a          0      n/a          ``release21.rst``
lef-2        0d628b6+    views           n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
skew-2       0d628b6+    timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
scanports-2  0d628b6+    timing          n/a          n/a       n/a          n/a          n/a    n/a          ``scanports-1.rst``
lost-1       33fcf10     bench           n/a          n/a       n/a          n/a          n/a    n/a          ``tb/README.rst``
bench-3      33fcf10     bench           n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
model-3      6ed3313     models          n/a          n/a       n/a          n/a          n/a    n/a          ``model/README.rst``
eco-6        4cd364e+    ECO (1)         +17.3        0         +4.8         n/a          0      n/a          ``release21.rst``
checks-1     0d628b6+    checks          n/a          n/a       n/a          n/a          n/a    10,921.6     ``release21.rst``
checks-2     4cd364e+    checks          n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
faults-6     4cd364e     faults          n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
views-5a     4cd364e+    views           n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
skew-3       4cd364e+    timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
scanports-3  4cd364e+    timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
release-11   f67b4dd     sign-off        +17.3        0         +4.8         11           0      10,931.6     ``release21.rst``
views-6      f67b4dd     views           n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
release-12   f67b4dd     sign-off        +17.3        0         +4.8         11           0      10,931.6     ``release21.rst``
ci-9         533c175     CI              n/a          n/a       n/a          n/a          n/a    n/a          ``release21.rst``
xprop-1      ddab584+    checks          n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
pnr-11       ddab584+    GDS             +17.5 (GR)   0         n/a          18           0      n/a          ``release22.rst``
timing-1     ddab584+    sign-off (1)    +9.9         0         +3.6         18           0      10,753.1     ``release22.rst``
shiftclk-1   ddab584+    checks          n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
pnr-12       8cee554     GDS             +17.5 (GR)   0         n/a          18           0      n/a          ``release22.rst``
views-7      8cee554     views           n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
checks-3     8cee554     checks          n/a          n/a       n/a          n/a          n/a    10,753.1     ``release22.rst``
scanports-4  8cee554     timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
skew-4       8cee554     timing          n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
record-10    8cee554     sign-off        +9.9         0         +3.6         18           0      10,753.1     ``release22.rst``
libcheck-1   622e611+    checks          n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
release-13   0e563a9     sign-off        +9.9         0         +3.6         18           0      10,753.1     ``release22.rst``
views-8      0e563a9     views           n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
ci-10        0e563a9     CI              n/a          n/a       n/a          n/a          n/a    n/a          ``release22.rst``
release-14   0e563a9     sign-off        +9.9         0         +3.6         18           0      10,753.1     ``release22.rst``
ci-11        e41dc5e     CI              n/a          n/a       n/a          n/a          n/a    n/a          ``ci-11.rst``
===========  ==========  ==============  ===========  ========  ===========  ===========  =====  ===========  ===================
