===========
Run records
===========

Each row is one flow run that decided something. WNS and TNS are setup
slack at SS in ``func``, hold is the worst hold slack at SS, with ideal clocks
up to run 13 and propagated clocks from run 14, and area is the placed
standard-cell area without taps. The commit is that of the flow scripts, and each record names
the RTL that its runs used.

=====  =========  ======  ==========  ==========  ======  ========  =====  ==========  ==============================
run    commit     stage   WNS, ns     TNS, ns     hold    overflow  DRC    area, um2   record
=====  =========  ======  ==========  ==========  ======  ========  =====  ==========  ==============================
1      af5aed9    place   n/a         n/a         n/a     n/a       n/a    n/a         r01_first_placement
2      af5aed9    grid    failed      n/a         n/a     n/a       n/a    n/a         r01_first_placement
3      af5aed9    place   failed      n/a         n/a     n/a       n/a    n/a         r01_first_placement
4      af5aed9    place   -1.076      -813.0      -0.006  n/a       n/a    13,357      r01_first_placement
5      af5aed9    place   -0.503      -86.1       -0.007  n/a       n/a    12,704      r01_first_placement
6      25f2d2a    place   -0.214      -23.49      n/a     n/a       n/a    n/a         r02_recipe_repair_engines
7      25f2d2a    place   -0.220      -67.08      n/a     n/a       n/a    n/a         r02_recipe_repair_engines
8      25f2d2a    place   -0.164      -10.11      n/a     n/a       n/a    10,015      r02_recipe_repair_engines
9      25f2d2a    place   -0.113      -14.81      n/a     n/a       n/a    8,022       r02_recipe_repair_engines
10     25f2d2a    place   +0.008      0.0         -0.008  n/a       n/a    9,894       r02_recipe_repair_engines
11     25f2d2a    place   -0.094      -1.99       n/a     n/a       n/a    8,026       r02_recipe_repair_engines
12     25f2d2a    place   -0.031      -0.57       -0.006  n/a       n/a    8,026       r02_recipe_repair_engines
13     25f2d2a    place   -0.031      -0.57       -0.006  n/a       n/a    8,026       r02_recipe_repair_engines
14     trial      cts     -0.325      -39.0       -0.129  n/a       n/a    n/a         r03_first_clock_tree
15     trial      cts     -0.300      -35.1       -0.074  n/a       n/a    n/a         r04_clock_tree_repair
16     trial      cts     -0.489      -19.1       -0.155  n/a       n/a    n/a         r04_clock_tree_repair
17     1eb0bbf    cts     -0.307      -17.9       -0.050  n/a       n/a    n/a         r04_clock_tree_repair
18     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r04_clock_tree_repair
19     trial      cts     -0.320      -14.2       -0.011  n/a       n/a    n/a         r04_clock_tree_repair
20     trial      cts     -0.274      -8.7        -0.011  n/a       n/a    n/a         r04_clock_tree_repair
21     trial      cts     -0.161      n/a         n/a     n/a       n/a    n/a         r04_clock_tree_repair
22     ef6ece5    cts     -0.173      -3.31       +0.010  n/a       n/a    n/a         r05_first_full_pass
23     d88a4c5    route   -0.277      -17.87      -0.034  536       n/a    n/a         r05_first_full_pass
24     986fad6    final   -0.369      -41.46      -0.070  536       60410  8,633       r05_first_full_pass
25     trial      cts     -0.254      -6.26       -0.119  n/a       n/a    n/a         r07_balanced_tree
26     trial      cts     -0.281      -9.45       -0.152  n/a       n/a    n/a         r07_balanced_tree
27     trial      cts     -0.007      -0.01       +0.020  n/a       n/a    n/a         r07_balanced_tree
28     trial      cts     -0.001      -0.00       +0.011  n/a       n/a    n/a         r07_balanced_tree
29     eb40150    cts     -0.006      -0.01       +0.013  n/a       n/a    n/a         r07_balanced_tree
30     84fe809    place   n/a         n/a         n/a     n/a       n/a    n/a         r08_supply_grid
31     trial      place   n/a         n/a         n/a     n/a       n/a    n/a         r08_supply_grid
32     6fdfce2    resize  n/a         n/a         n/a     n/a       n/a    n/a         r08_supply_grid
33     trial      route   n/a         n/a         n/a     stopped   n/a    n/a         r07_balanced_tree
34     trial      route   -0.181      -17.45      +0.007  52        n/a    n/a         r07_balanced_tree
35     trial      route   -0.203      -17.83      -0.001  13510     n/a    n/a         r07_balanced_tree
36     trial      route   -0.217      -29.15      -0.056  0         n/a    n/a         r07_balanced_tree
37     trial      route   -0.063      -1.51       -0.042  0         n/a    n/a         r07_balanced_tree
38     da12f28    cts     -0.006      -0.01       +0.013  n/a       n/a    n/a         r07_balanced_tree
39     66e73f3    route   -0.030      -0.53       +0.020  0         n/a    n/a         r09_routed_flow
40     63f16e0    route   -0.011      -0.08       +0.013  0         n/a    n/a         r09_routed_flow
41     63f16e0    final   -0.091      -3.05       -0.001  0         71     n/a         r09_routed_flow
42     23b8631    final   n/a         n/a         n/a     0         71     n/a         r09_routed_flow
43     23b8631    eco     n/a         n/a         n/a     n/a       56     n/a         r10_stack_pads
44     d469052    droute  n/a         n/a         n/a     0         41     n/a         r10_stack_pads
45     1108353    droute  -0.012      -0.12       +0.024  0         30     n/a         r10_stack_pads
46     1d9ef22    final   -0.112      -8.81       +0.007  0         0      n/a         r10_stack_pads
47     trial      route   -0.030      -0.16       +0.024  0         n/a    n/a         r11_eco_rounds
48     1037ff2    eco     -0.008      -0.02       +0.013  0         0      n/a         r11_eco_rounds
49     4f6443c    route   failed      n/a         n/a     n/a       n/a    n/a         r11_eco_rounds
50     0517318    eco     -0.010      -0.05       +0.023  0         0      n/a         r11_eco_rounds
51     0517318    eco     -0.012      -0.09       +0.023  0         0      n/a         r11_eco_rounds
52     6091a5f    eco     -0.011      -0.11       +0.023  0         0      n/a         r11_eco_rounds
53     f9ab9cb    eco     -0.009      n/a         n/a     0         0      n/a         r12_sizing_and_capture_clocks
54     trial      eco     -0.005      -0.02       +0.022  0         0      n/a         r12_sizing_and_capture_clocks
55     trial      eco     +0.022      0.0         +0.023  0         0      n/a         r12_sizing_and_capture_clocks
56     ef3411c    final   -0.001      -0.00       +0.022  0         0      n/a         r12_sizing_and_capture_clocks
57     dfad745    final   +0.021      0.0         +0.022  0         0      n/a         r12_sizing_and_capture_clocks
58     a4fad5e    final   +0.021      0.0         +0.022  0         0      n/a         r13_power_recovery
59     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
60     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
61     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
62     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
63     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
64     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
65     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r13_power_recovery
66     trial      route   -0.043      -0.93       +0.014  0         n/a    n/a         r13_power_recovery
67     trial      route   -0.508      -35.46      +0.000  0         n/a    n/a         r13_power_recovery
68     trial      resize  +0.022      0.0         n/a     n/a       n/a    n/a         r13_power_recovery
69     9d41ae9    cts     failed      n/a         n/a     n/a       n/a    n/a         r13_power_recovery
70     8f4f2f2    eco     -0.002      -0.00       +0.011  0         45     n/a         r13_power_recovery
71     trial      final   -0.006      -0.01       +0.011  0         141    n/a         r13_power_recovery
72     dfdb684    eco     stopped     n/a         n/a     0         45     n/a         r13_power_recovery
73     d71ee68    eco     +0.002      0.0         +0.019  0         n/a    n/a         r13_power_recovery
74     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r14_release_1_1
75     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r14_release_1_1
76     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r14_release_1_1
77     trial      route   -0.029      -0.20       +0.024  0         n/a    n/a         r14_release_1_1
78     1f31c10    final   +0.022      0.0         +0.027  0         0      n/a         r14_release_1_1
79     69d3a99    final   +0.022      0.0         +0.027  0         0      n/a         r15_clock_power
80     trial      cts     n/a         n/a         n/a     n/a       n/a    n/a         r15_clock_power
81     4740f9c    final   +0.001      0.0         +0.013  0         0      n/a         r15_clock_power
82     bb8b4e8    eco     +0.022      0.0         +0.010  0         0      n/a         r16_release_1_2
83     5d7fcc1    final   +0.017      0.0         +0.010  0         0      8,763       r17_release_1_1_1
84     c12e260    stress  n/a         n/a         n/a     n/a       n/a    n/a         r17_release_1_1_1
85     a551d8e    final   +0.026      0.0         +0.026  0         0      8,714       r18_outline_and_margins
86     0adb582    final   +0.026      0.0         +0.026  0         0      8,722       r19_latency_spread
=====  =========  ======  ==========  ==========  ======  ========  =====  ==========  ==============================

The hand-off views written from run 24's database, and the checks of their
method, are recorded in r06_handoff_views. Run 84 is the scheduler stress, a
simulation of the scheduler alone, and reached no flow stage.
