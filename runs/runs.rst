Runs
====

Every run that decided something, newest last. WNS, TNS and hold are for the func mode at the slow corner with placement parasitics and ideal clocks, unless the stage says otherwise. After routing they are sign-off's, with extracted parasitics and the clock tree, unless the stage names the flow's own final report. Overflow is global placement's routability estimate, as the share of overflowed tiles, and after routing global route's overflow count. DRC after routing is the router's marker count, with the sign-off routing shorts in parentheses. Area is the standard-cell area after the stage, without the macros. DRC is n/a until a run is routed.

========== ================= ======== ============ ========= ========== ===== ============ ====================
Run        Stage reached     WNS (ns) TNS (ns)     hold (ns) Overflow   DRC   Area (um2)   Record
========== ================= ======== ============ ========= ========== ===== ============ ====================
trial1     detailed place    -14.541  -12,910.2    -0.481    30.3%      n/a   1,067,203    ``trial1.rst``
timing1    placement repair  -4.913   -5,558       -0.481    28.0%      n/a   1,122,606    ``timing1-11.rst``
timing3    placement repair  -4.488   -1,643       -0.505    33.9%      n/a   1,437,540    ``timing1-11.rst``
timing10   placement repair  -3.836   -1,555       -0.550    29.5%      n/a   1,585,239    ``timing1-11.rst``
timing11   placement repair  -4.433   -2,201       -0.511    34.8%      n/a   1,494,764    ``timing1-11.rst``
fin1       placement repair  -1.032   -73.2        -0.570    44.4%      n/a   1,367,766    ``fin1.rst``
fin2       global place      n/a      n/a          n/a       36.1%      n/a   n/a          ``fin2.rst``
fp2        placement repair  -0.908   -9.8         -0.534    7.2%       n/a   1,269,861    ``fp2.rst``
fp3        placement repair  -0.513   -1.7         -0.583    6.5%       n/a   1,274,211    ``fp3.rst``
fp4        global route      -0.331   -2.2         -0.620    6.5%       n/a   1,261,340    ``fp4-8.rst``
fp5        placement repair  -1.428   -44.7        -0.629    6.8%       n/a   1,268,260    ``fp4-8.rst``
fp6        global place      n/a      n/a          n/a       n/a        n/a   n/a          ``fp4-8.rst``
fp7        placement repair  -1.847   -92.6        -0.447    7.0%       n/a   1,300,295    ``fp4-8.rst``
fp8        placement repair  -0.632   -5.9         -0.573    6.8%       n/a   1,300,375    ``fp4-8.rst``
fp9        placement repair  +0.106   0.0          -0.442    4.6%       n/a   1,293,032    ``fp9.rst``
fp9        GDS, sign-off     -0.539   -5.2         -0.166    0          0 (1) 1,407,483    ``fp9.rst``
fp10       GDS, flow report  -0.35    -3.29        n/a       0          0 (0) 1,405,799    ``fp10.rst``
fp10       GDS, sign-off     -0.311   -0.438       -0.183    0          0 (0) 1,405,799    ``fp10.rst``
fp11       global route      +0.095   0.0          n/a       2          n/a   1,412,576    ``fp11.rst``
fp12       GDS, flow report  -0.19    -2.78        n/a       0          0     1,405,754    ``fp12.rst``
fp12 eco   GDS, flow report  -0.10    -0.10        n/a       0          0     1,409,560    ``fp12.rst``
fp12 eco   GDS, sign-off     -0.118   -0.452       -0.020    0          0 (0) 1,409,600    ``fp12.rst``
fp13       GDS, flow report  +0.056   0.0          +0.005    0          1     1,414,056    ``fp13.rst``
fp13       GDS, sign-off     -0.083   -0.371       -0.003    0          1 (1) 1,414,056    ``fp13.rst``
fp14       GDS, sign-off     -0.133   -0.274       +0.030    0          0 (0) 1,426,800    ``fp14.rst``
fp14 eco2  GDS, sign-off     -0.068   -0.220       +0.099    0          0 (0) 1,427,900    ``fp14.rst``
fp14b      GDS, sign-off     +0.110   0.0          +0.099    0          0 (0) 1,427,922    ``fp14.rst``
fp14c      GDS, sign-off     +0.109   0.0          +0.099    0          0 (0) 1,428,069    ``fp14.rst``
fp15       GDS, sign-off     +0.103   0.0          +0.088    0          0 (0) 1,429,199    ``fp15.rst``
rel1       GDS, sign-off     +0.103   0.0          +0.088    0          0 (0) 1,429,199    ``rel1.rst``
rev2 try 1 ECO, sign-off     +0.038   0.0          +0.088    n/a        0 (0) 1,429,448    ``rev2.rst``
rev2       ECO, sign-off     +0.103   0.0          +0.088    n/a        0 (0) 1,429,433    ``rev2.rst``
rel11      GDS, sign-off     +0.103   0.0          +0.088    0          0 (0) 1,429,199    ``rel11.rst``
rel11 rev2 ECO, sign-off     +0.103   0.0          +0.088    n/a        0 (0) 1,429,433    ``rel11.rst``
rel12 try1 global route      n/a      n/a          n/a       3          n/a   n/a          ``rel12.rst``
rel12 try2 global route      n/a      n/a          n/a       n/a        n/a   n/a          ``rel12.rst``
rel12 try3 global route      n/a      n/a          n/a       12         n/a   n/a          ``rel12.rst``
rel12      GDS, sign-off     +0.136   0.0          +0.098    0          0 (0) 1,438,132    ``rel12.rst``
rec1       round 2 recovery  n/a      n/a          n/a       n/a        n/a   n/a          ``rel13.rst``
rec2       round 3, sign-off -0.040   -0.040       +0.089    n/a        0 (0) 1,425,061    ``rel13.rst``
rec3       round 3 recovery  n/a      n/a          n/a       n/a        n/a   n/a          ``rel13.rst``
rec4       round 3, sign-off +0.058   0.0          +0.087    n/a        0 (0) 1,421,278    ``rel13.rst``
rel13 try1 round 1 check     -0.172   -2.145       +0.051    n/a        n/a   n/a          ``rel13.rst``
rel13      GDS, sign-off     +0.058   0.0          +0.087    0          0 (0) 1,421,278    ``rel13.rst``
========== ================= ======== ============ ========= ========== ===== ============ ====================
