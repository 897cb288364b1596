Runs
====

Each row is one run of the layout flow. Slack is setup at the slow corner (ss, 1.60 V, 100 C) and
hold at the fast corner (ff, 1.95 V, -40 C), with placement parasitics and ideal clocks up to
detailed placement. Routed runs give sign-off's figures instead: extracted parasitics (maximum RC
for setup, minimum for hold), propagated clocks, and the worst of both modes. Overflow is the global
placer's final overflow. DRC is the router's violations and the KLayout deck's markers on the GDS.
The SRAMs have typical views only, and the top reads the partition's views from its placement, so
every top figure is an estimate.

====  ==========  ==================  ========  ========  ========  =====  ========  ===========  ==========  ========================
run   level       stage reached       WNS (ns)  TNS (ns)  hold      DRC    overflow  utilization  cell area   record
                                                          (ns)                                    (um2)
====  ==========  ==================  ========  ========  ========  =====  ========  ===========  ==========  ========================
p01   sora_match  floorplan           --        --        --        --     --        --           --          p01_sora_match_place.rst
p02   sora_match  detailed placement  +1.035    0.000     +0.039    --     0.0998    58.9%        104,749     p01_sora_match_place.rst
p03   sora_lct    netlist read        --        --        --        --     --        --           --          p03_sora_lct_place.rst
p04   sora_lct    detailed placement  -0.226    -0.226    +0.064    --     0.0987    49.5%        193,544     p03_sora_lct_place.rst
p05   sora_lct    detailed placement  -1.526    -12.476   +0.070    --     0.0986    49.4%        192,223     p05_column_gap.rst
p06   sora_match  detailed placement  +1.001    0.000     +0.039    --     0.0993    59.3%        105,405     p06_new_netlists.rst
p07   sora_lct    detailed placement  -0.551    -0.551    +0.064    --     0.0997    49.5%        194,585     p06_new_netlists.rst
p08   sora_match  GDS, sign-off       +0.880    0.000     +0.138    0      0.0993    61.3%        109,142     p08_sora_match_route.rst
p09   sora_match  GDS, sign-off       +0.880    0.000     +0.138    0      0.0993    61.3%        109,142     p08_sora_match_route.rst
p10   sora_lct    clock tree          +0.470    0.000     +0.150    --     0.0984    --           --          p10_sora_lct_route.rst
p11   sora_lct    GDS, sign-off       +0.518    0.000     +0.095    0      0.0984    49.8%        212,528     p10_sora_lct_route.rst
p12   sora_lct    GDS, sign-off       +0.525    0.000     +0.133    0, 0   0.0991    --           215,520     p10_sora_lct_route.rst
p13   sora_lct    GDS, sign-off       +0.714    0.000     +0.135    0, 0   0.0991    49.9%        216,413     p10_sora_lct_route.rst
p14   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p14_release.rst
p15   sora_lct    GDS, sign-off       +0.608    0.000     +0.067    0, 0   --        49.9%        217,759     p14_release.rst
p16   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p14_release.rst
p17   sora_lct    GDS, sign-off       +0.608    0.000     +0.067    0, 0   --        49.9%        217,759     p14_release.rst
p18   sora_lct    GDS, sign-off       +0.906    0.000     +0.090    0, 0   --        49.8%        210,857     p18_review_fixes.rst
p19   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p18_review_fixes.rst
p20   sora_lct    GDS, sign-off       +0.427    0.000     +0.115    0, 0   --        49.9%        216,825     p18_review_fixes.rst
p21   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p18_review_fixes.rst
p22   sora_lct    GDS, sign-off       +0.427    0.000     +0.115    0, 0   --        49.9%        216,825     p18_review_fixes.rst
p23   sora_lct    GDS, sign-off       +0.985    0.000     +0.125    0, 0   --        49.8%        212,564     p23_closure.rst
p24   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p23_closure.rst
p25   sora_lct    GDS, sign-off       +0.985    0.000     +0.125    0, 0   --        49.8%        212,564     p23_closure.rst
p26   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p23_closure.rst
p27   sora_lct    GDS, sign-off       +0.985    0.000     +0.125    0, 0   --        49.8%        212,564     p23_closure.rst
p28   sora_lct    ECO, sign-off       +0.610    0.000     +0.125    0, 0   --        49.8%        212,586     p28_eco.rst
p29   sora_lct    ECO, sign-off       +0.753    0.000     +0.125    0, --  --        49.8%        212,599     p28_eco.rst
p30   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p28_eco.rst
p31   sora_lct    GDS, sign-off       +0.985    0.000     +0.125    0, 0   --        49.8%        212,564     p28_eco.rst
p32   sora_lct    ECO, sign-off       +0.753    0.000     +0.125    0, 0   --        49.8%        212,599     p28_eco.rst
p33   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p28_eco.rst
p34   sora_lct    GDS, sign-off       +0.985    0.000     +0.125    0, 0   --        49.8%        212,564     p28_eco.rst
p35   sora_lct    ECO, sign-off       +0.753    0.000     +0.125    0, 0   --        49.8%        212,599     p28_eco.rst
p36   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p36_power.rst
p36   sora_lct    GDS, sign-off       +0.208    0.000     +0.127    0, 0   --        49.9%        218,079     p36_power.rst
p37   sora_lct    GDS, partial        +0.904    0.000     +0.056    --     --        --           --          p36_power.rst
p38   sora_lct    GDS, partial        +1.072    0.000     +0.120    --     --        --           --          p36_power.rst
p39   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p36_power.rst
p39   sora_lct    GDS, sign-off       --        --        --        0, 0   --        49.9%        217,791     p36_power.rst
p40   sora_lct    GDS, partial        +0.496    0.000     +0.128    --     --        --           --          p36_power.rst
p41   sora_lct    GDS, partial        --        --        --        --     --        --           --          p36_power.rst
p42   sora_lct    GDS, partial        +0.921    0.000     +0.121    --     --        --           --          p36_power.rst
p43   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p36_power.rst
p44   sora_lct    GDS, sign-off       +0.921    0.000     +0.121    0, 0   --        49.8%        211,452     p36_power.rst
p45   sora_lct    ECO of 1.1, power   --        --        --        --     --        --           --          p36_power.rst
p46   sora_match  GDS, sign-off       +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p36_power.rst
p47   sora_lct    GDS, sign-off       +0.921    0.000     +0.121    0, 0   --        49.8%        211,452     p36_power.rst
p48   sora_match  GDS, release        +0.964    0.000     +0.139    0, 0   --        61.5%        109,878     p36_power.rst
p49   sora_lct    GDS, release        +0.921    0.000     +0.121    0, 0   --        49.8%        211,452     p36_power.rst
p50   sora_match  GDS, sign-off       +0.949    0.000     +0.128    0, 0   --        62.3%        111,387     p50_spares.rst
p51   sora_lct    GDS, partial        +0.772    0.000     +0.132    --     --        --           --          p50_spares.rst
p52   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p50_spares.rst
p53   sora_lct    GDS, sign-off       +0.565    0.000     +0.129    0, 0   --        49.9%        217,328     p50_spares.rst
p54   sora_lct    GDS, partial        +0.883    0.000     +0.126    --     --        --           --          p50_spares.rst
p55   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p50_spares.rst
p56   sora_lct    GDS, sign-off       +0.883    0.000     +0.126    0, 0   --        49.9%        217,386     p50_spares.rst
p57   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p50_spares.rst
p58   sora_lct    GDS, sign-off       +0.883    0.000     +0.126    0, 0   --        49.9%        217,386     p50_spares.rst
p59   sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p50_spares.rst
p60   sora_lct    GDS, release        +0.883    0.000     +0.126    0, 0   --        49.9%        217,386     p50_spares.rst
p61   sora_lct    fix trial, partial  +0.883    0.000     +0.126    0, 0   --        --           --          p50_spares.rst
p62   sora_lct    ECO, partial        --        --        --        --     --        --           --          p62_eco_metal.rst
p63   sora_lct    ECO, sign-off       +0.874    0.000     +0.126    0, 0   --        49.9%        217,386     p62_eco_metal.rst
p64   sora_lct    ECO, partial        +0.874    0.000     +0.126    --     --        --           --          p62_eco_metal.rst
p65   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p62_eco_metal.rst
p66   sora_lct    ECO, sign-off       +0.874    0.000     +0.126    0, 0   --        49.9%        217,386     p62_eco_metal.rst
p67   sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p62_eco_metal.rst
p68   sora_lct    ECO, release        +0.874    0.000     +0.126    0, 0   --        49.9%        217,386     p62_eco_metal.rst
p69   sora_lct    global route        +0.940    0.000     +0.150    --     0.0987    --           --          p69_area.rst
p70   sora_lct    global route        +0.873    0.000     +0.150    --     0.0989    --           --          p69_area.rst
p71   sora_lct    global route        +0.546    0.000     +0.150    --     0.0996    --           --          p69_area.rst
p72   sora_lct    global route        +0.400    0.000     +0.150    --     0.0985    --           --          p69_area.rst
p73   sora_lct    global route        +0.177    0.000     +0.150    --     0.0944    --           --          p69_area.rst
p74   sora_lct    global route        +1.165    0.000     +0.150    --     0.0989    --           --          p69_area.rst
p75   sora_lct    global route        +0.384    0.000     +0.150    --     0.0992    --           --          p69_area.rst
p76   sora_lct    global route        +0.489    0.000     +0.150    --     0.0986    --           --          p69_area.rst
p77   sora_lct    global route        +1.165    0.000     +0.150    --     0.0989    --           --          p69_area.rst
p78   sora_lct    GDS, partial        +0.931    0.000     +0.126    --     0.0992    --           --          p69_area.rst
p79   sora_lct    GDS                 +0.539    0.000     +0.150    0      0.0992    --           --          p69_area.rst
p80   sora_lct    global route        +0.076    0.000     +0.150    --     0.0993    --           --          p69_area.rst
p81   sora_lct    global route        +0.384    0.000     +0.150    --     0.0992    --           --          p69_area.rst
p82   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p69_area.rst
p83   sora_lct    global route        +0.856    0.000     +0.150    --     0.0996    --           --          p69_area.rst
p84   sora_lct    GDS                 +0.274    0.000     +0.150    0      0.0991    --           --          p69_area.rst
p85   sora_lct    GDS, stopped        --        --        --        --     --        --           --          p69_area.rst
p86   sora_lct    global route        +1.004    0.000     +0.150    --     0.0996    --           --          p69_area.rst
p87   sora_lct    global route        +1.024    0.000     +0.150    --     0.0996    --           --          p69_area.rst
p88   sora_lct    GDS                 --        --        --        0      0.0991    --           --          p69_area.rst
p89   sora_lct    GDS                 --        --        --        0      0.0991    --           --          p69_area.rst
p90   sora_lct    GDS                 --        --        --        0      0.0991    --           --          p69_area.rst
p91   sora_lct    GDS                 +0.791    0.000     +0.150    0      0.0991    --           --          p69_area.rst
p92   sora_lct    GDS, sign-off       +0.496    0.000     +0.128    0, 0   --        --           217,320     p69_area.rst
p93   sora_lct    GDS                 +0.856    0.000     +0.150    0      0.0988    --           --          p69_area.rst
p94   sora_lct    GDS                 +0.843    0.000     +0.150    0      0.0989    --           --          p69_area.rst
p95   sora_lct    GDS                 +0.684    0.000     +0.150    0      0.0986    --           --          p69_area.rst
p96   sora_lct    GDS                 +1.069    0.000     +0.150    0      0.0982    66.4%        --          p69_area.rst
p97   sora_lct    GDS, sign-off       +1.069    0.000     +0.133    0, 0   --        66.6%        222,852     p69_area.rst
p98   sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p69_area.rst
p99   sora_lct    GDS, sign-off       +1.069    0.000     +0.133    0, 0   --        66.6%        222,852     p69_area.rst
p100  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p69_area.rst
p101  sora_lct    GDS, sign-off       +1.069    0.000     +0.133    0, 0   --        66.6%        222,852     p69_area.rst
p102  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p69_area.rst
p103  sora_lct    GDS, release        +1.069    0.000     +0.133    0, 0   --        66.6%        222,852     p69_area.rst
p104  sora_lct    trial, sign-off     +1.069    0.000     +0.133    0, 0   --        66.6%        222,852     p104_spare_trial.rst
p105  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p106  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p107  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p108  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p109  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p110  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p111  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p112  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p113  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p114  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p115  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p116  sora_lct    GDS, partial        +1.209    0.000     +0.121    --     --        --           --          p105_clock_tree.rst
p117  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p118  sora_lct    clock tree          --        --        --        --     --        --           --          p105_clock_tree.rst
p119  sora_lct    GDS, partial        +1.100    0.000     +0.091    --     --        --           --          p105_clock_tree.rst
p120  sora_lct    GDS, partial        +1.108    0.000     +0.095    --     --        --           --          p105_clock_tree.rst
p121  sora_lct    GDS, partial        +0.994    0.000     +0.087    --     --        --           --          p105_clock_tree.rst
p122  sora_lct    GDS, flow           --        --        --        --     --        --           --          p105_clock_tree.rst
p123  sora_lct    GDS, partial        +1.184    0.000     +0.105    --     --        --           --          p105_clock_tree.rst
p124  sora_lct    GDS, partial        +1.183    0.000     +0.105    0      --        --           --          p105_clock_tree.rst
p125  sora_lct    GDS, partial        +1.115    0.000     +0.111    0      --        --           --          p105_clock_tree.rst
p126  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p127  sora_lct    GDS, sign-off       +1.183    0.000     +0.105    0, 0   --        --           --          p105_clock_tree.rst
p128  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p129  sora_lct    GDS, sign-off       +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p130  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p131  sora_lct    GDS, sign-off       +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p132  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p133  sora_lct    release, cut        --        --        --        --     --        --           --          p105_clock_tree.rst
p134  sora_lct    trial, sign-off     +1.116    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p135  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p136  sora_lct    GDS, sign-off       +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p137  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p138  sora_lct    GDS, release        +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p139  sora_lct    capture simulation  --        --        --        --     --        --           --          p105_clock_tree.rst
p140  sora_lct    fault build, GDS    --        --        --        --     --        --           --          p105_clock_tree.rst
p141  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p142  sora_lct    GDS, sign-off       +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p143  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p105_clock_tree.rst
p144  sora_lct    GDS, release        +1.115    0.000     +0.111    0, 0   --        66.4%        213,999     p105_clock_tree.rst
p145  sora_lct    chain maps          --        --        --        --     --        --           --          p145_chain_maps.rst
p146  sora_lct    chain maps          --        --        --        --     --        --           --          p145_chain_maps.rst
p150  sora_lct    GDS, timing         +0.840    0.000     +0.111    --     --        --           --          p150_clock_trim.rst
p151  sora_lct    GDS, timing         +0.814    0.000     +0.112    --     --        --           --          p150_clock_trim.rst
p152  sora_lct    GDS, timing         +0.826    0.000     +0.113    --     --        --           --          p150_clock_trim.rst
p153  sora_lct    GDS, timing         +0.853    0.000     +0.108    --     --        --           --          p150_clock_trim.rst
p154  sora_lct    GDS, sign-off       +0.853    0.000     +0.108    0, 0   --        66.5%        216,419     p150_clock_trim.rst
p155  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p150_clock_trim.rst
p156  sora_lct    GDS, sign-off       +0.853    0.000     +0.108    0, 0   --        66.5%        216,419     p150_clock_trim.rst
p157  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p150_clock_trim.rst
p158  sora_lct    GDS, release        +0.853    0.000     +0.108    0, 0   --        66.5%        216,419     p150_clock_trim.rst
p159  sora_lct    lead sweep, model   --        --        --        --     --        --           --          p159_stale_words.rst
p160  sora_lct    bench               --        --        --        --     --        --           --          p159_stale_words.rst
p161  sora_lct    GDS, sign-off       +1.194    0.000     +0.111    0, 0   --        66.8%        227,693     p159_stale_words.rst
p162  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p159_stale_words.rst
p163  sora_lct    GDS, sign-off       +1.194    0.000     +0.111    0, 0   --        66.8%        227,693     p159_stale_words.rst
p164  sora_lct    GDS, sign-off       +0.902    0.000     +0.108    0, 0   --        66.5%        218,653     p159_stale_words.rst
p165  sora_lct    GDS, sign-off       +1.004    0.000     +0.108    0, 0   --        66.6%        219,518     p159_stale_words.rst
p166  sora_match  GDS, sign-off       +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p159_stale_words.rst
p167  sora_lct    GDS, sign-off       +1.004    0.000     +0.108    0, 0   --        66.6%        219,518     p159_stale_words.rst
p168  sora_match  GDS, release        +0.970    0.000     +0.140    0, 0   --        62.4%        111,558     p159_stale_words.rst
p169  sora_lct    GDS, release        +1.004    0.000     +0.108    0, 0   --        66.6%        219,518     p159_stale_words.rst
====  ==========  ==================  ========  ========  ========  =====  ========  ===========  ==========  ========================

Runs p01, p03 and p10 stopped at the stage shown. Runs p37, p38, p40, p41 and p42 are partial sign-off runs
(timing and power, p38 with the frozen table) on trial layouts, and p41 and p45 were judged on power alone. p46 to
p49 are the release runs of 1.2. p50 to p61 are the runs of release 1.3 with spare cells: p51 and p54 partial sign-off
runs of development layouts, p57 to p60 its release runs, and p61 the trial fix on its routed top, judged on nine
checks. p62 to p68 are the runs of release 1.4, the metal-only ECO on the routed 1.3 top (configuration
``sora_lct_eco``; its utilization and cell area are 1.3's, since no cell is added): p62 was stopped in DRC and its
figures were not kept, p64 is the partial ``--record`` run, p65 and p66 are ``make signoff`` on a clean clone of the
release commit, and p67 and p68 its release runs. DRC counts start with routing. p28 and p29 are the ECO of
release 1.1 on the routed top of p25 (configuration ``sora_lct_eco``); p28 is the one full sign-off run among its
development runs, and p29 ran without DRC and LVS. p30 to p35 are the release runs of 1.1, which rebuilt both
levels and the ECO.

p69 to p101 are the runs of release 2.0 in its smaller outline. The global route runs stopped after global routing,
and their WNS and hold are the flow's after the clock tree on placement parasitics, so is the WNS of the GDS runs but
p78, whose partial sign-off (timing, layout, logic and project groups) gives its figures. Their record gives the
global router's overflow, which the overflow column (the global placer's) does not show. p85 was stopped after
electrical and clocks had failed. p92 and p97 are full sign-off runs of p91 and p96, p97 with ``--record``. p98 and
p99 are ``make signoff`` on a clean clone of the commit that first held the views of 2.0, p100 and p101 on a clean
clone of the release commit, and p102 and p103 its release runs. p104 is the trial metal-only fix on the routed top of
release 2.0, judged by a whole sign-off run of its own configuration.

p105 to p129 are the runs of release 2.1, a planned clock tree at the top in 2.0's outline. p105 to p125 started
from the same placed database in flow folders of their own; p110, p112 to p115 and p118 stopped at or in the tree
step. Their record gives the tree's depth, latency and spread, which these columns do not. The partial runs were
judged by sign-off's clocks and slack checks alone. p126 and p127 are ``make signoff`` on a clean clone of
``7de5336`` and p128 and p129 on a clean clone of ``f3fc843``, both with ``--record``; their top failed only
``rebuilt``, since 2.1's views were committed from p129 afterwards. p130 and p131 are ``make signoff`` on a clean
clone of the first release candidate ``3df2786``, and p132 and p133 its release runs; p133 was cut during DRC when
its machine shut down, and its log was lost with the machine's build folders. p134 is the trial metal-only fix on
p129's routed top, judged by a whole sign-off run of its own configuration. p135 and p136 are ``make signoff`` on a
new clean clone of ``3df2786`` on a faster host, and p137 and p138 its release runs; p138 failed ``faults``, whose
release-only fault ``sram_writes_in_shift`` could not be built. p139 is the capture simulation with directed
patterns on copies of p136's netlists, and p140 that fault's build and scan shift with the mended feed script.
p141 and p142 are ``make signoff`` on a clean clone of the release commit ``e950a59``, and p143 and p144 its release
runs.

p145 compares the scan chain maps of the routed tops of 2.0, rebuilt from its release commit ``4f6a7e3``, and 2.1
(p141 and p142), flop by flop, and p146 repeats it on a clean clone of the commit that holds the comparison.


p147 is the alignment mend of release 2.2 tested against 2.1's RTL and netlist (run record p147). p148 is ``make
signoff`` on the working build of the mended RTL with 2.1's spare plan: ``sora_match`` SIGNOFF PASS (28 passed),
``sora_lct`` failed only ``record`` (cell area +1.2%, excepted endpoints +3%), ``clock_skew_ns`` 0.175 ns, and the
project's spare check failed (24 registers beyond 250 um, worst 350.5 um). p149 is the top laid out again with the
spare plan made from 2.2's placement, ``make signoff-sora_lct SIGNOFF_FLAGS=--record`` and ``make -k
signoff-checks`` at ``9e831aa``: every project check passes, and sign-off fails only the goal ``clock_skew_ns``,
0.311 ns at ss (tt 0.164, ff 0.121) against 0.25.

p150 to p153 are the top laid out again from p149's placement with the clock trim changed step by step, each judged
by sign-off's timing checks alone and the clock tree report; their rows give sign-off's slack, and their record the
tree's spread (run record p150 to p158). p154 is ``make signoff-sora_lct SIGNOFF_FLAGS=--record`` and ``make -k
signoff-checks`` on the working build of ``5a61bee``: SIGNOFF PASS at the top, 33 passed, ``clock_skew_ns`` 0.195
ns, every project check passing.p155 and p156 are ``make signoff`` on a clean clone of the release commit
``e78d9f7`` (24 minutes), with the figures of p154 to the last digit, and p157 and p158 its release runs, SIGNOFF
PASS at both levels.

p159 is the model's lead sweep and p160 the bench's new scenarios on 2.2's and 2.3's RTL (run record p159 to p169).
p161 to p165 are the top of 2.3 laid out and signed off on the working build: p161 failed only ``rebuilt`` and
``levels``, before the views and the partition's report were renewed (p162); p163 is p161's layout with its views,
SIGNOFF PASS with three project checks failing; p164 and p165 are layouts on spare plans made again, p164 failing
only the spare count and p165 passing everything. p166 and p167 are ``make signoff`` on a clean clone of the release
commit ``a6195b3``, and p168 and p169 its release runs.

