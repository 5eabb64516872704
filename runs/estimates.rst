.. ======================================================================
.. estimates.rst: global-route estimates against extracted wires
.. ======================================================================

######################################################
Global-route parasitic estimates and extracted wires
######################################################

The repair at global route sizes and buffers on ``estimate_parasitics
-global_routing``, and sign-off times the extracted wires. In signoff-2
and signoff-3 the two disagreed by up to 1.36 ns of setup on the same
cells. This record measures the difference on the 50 worst setup paths
of each outline, finds its cause and derives the margins and layer RC
values for the repair at global route.

1. Runs
=======

Every run read the databases of signoff-3 (``5_groute.odb`` and
``5_route.odb`` of each outline) at two threads, with the functional
SDC, ``::clock_tree_built`` set, and the slow corner (ss, 100 C,
1.60 V). The detailed route adds only antenna diodes to these
databases, so each path was timed in both views through exactly the
same pins, and every stage compares like with like. The measuring
scripts are ``flow/estimates.tcl`` (one OpenROAD session a view) and
``flow/estimates.py`` (path matching, parasitics and fits).

=================  ==================================================  ===================================
Run                Parasitics                                          Database
=================  ==================================================  ===================================
base-estimates-1   global-route estimates, platform layer RC           base ``5_groute.odb``
base-estimates-2   repair stage's slow extraction (``eco_slow.spef``)  base ``5_route.odb``
base-estimates-3   global-route estimates, slow-corner layer RC        base ``5_groute.odb``
base-estimates-4   global-route estimates, per-layer fit, routed       base ``5_groute.odb``
base-estimates-5   global-route estimates, per-layer fit, guides       base ``5_groute.odb``
short-estimates-1  as base-estimates-1                                 shorter ``5_groute.odb``
short-estimates-2  as base-estimates-2                                 shorter ``5_route.odb``
short-estimates-3  as base-estimates-3                                 shorter ``5_groute.odb``
short-estimates-4  as base-estimates-4                                 shorter ``5_groute.odb``
short-estimates-5  as base-estimates-5                                 shorter ``5_groute.odb``
=================  ==================================================  ===================================

The worst slack of each view is given below. The global-route
databases read back from disk time 4 to 22 ps apart from the stage's
own session, and the extracted view lies 17 to 29 ps from sign-off,
which times one corner a session.

.. code-block:: text

   base_groute     slow setup wns    0.498 ns   (stage log +0.494)        base-estimates-1
   base_extracted  slow setup wns   -0.062 ns   (signoff-2 -0.091)        base-estimates-2
   short_groute    slow setup wns    0.015 ns   (stage log -0.007)        short-estimates-1
   short_extracted slow setup wns   -1.342 ns   (signoff-2 -1.359)        short-estimates-2

2. Setup paths in both views
============================

The 50 worst endpoints at global route (GR) were taken with the worst
path to each, and that path was timed again on the extracted wires
through the same pins (Ext). Ext worst is the worst path to the same endpoint
on extracted wires, which may start elsewhere. Corner RC is the same
path under the slow-corner layer RC of section 4. Slacks and wire
delays (the sum of the net arcs along the data path) are in ns. The
base outline comes first.

====  ================================  =========================================  ======  ======  =========  =========  =======  ========
Rank  Startpoint                        Endpoint register                              GR     Ext  Ext worst  Corner RC  Wire GR  Wire ext
====  ================================  =========================================  ======  ======  =========  =========  =======  ========
1     axi_awaddr[9]                     u_axi_regs.axi_rdata[25]_reg               +0.498  +0.138     -0.062     -0.070    0.141     0.273
2     axi_awaddr[9]                     u_axi_regs.axi_rdata[20]_reg               +0.774  +0.399     +0.098     +0.227    0.149     0.291
3     axi_awaddr[9]                     u_mem_bridge.request_address[1]_reg        +0.822  +0.371     +0.265     +0.333    0.088     0.163
4     u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[1]_reg         +0.932  +0.743     +0.396     +0.591    0.048     0.094
5     axi_awaddr[5]                     u_axi_regs.irq_done_reg                    +1.042  +0.269     +0.269     +0.495    0.242     0.526
6     u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.list_score_q[12]_reg         +1.054  +1.058     +1.058     +0.774    0.081     0.154
7     u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[5]_reg         +1.054  +0.815     +0.467     +0.724    0.047     0.087
8     axi_awaddr[9]                     u_axi_regs.irq_enable_reg                  +1.056  +0.489     +0.383     +0.561    0.087     0.176
9     axi_araddr[2]                     u_axi_regs.axi_rdata[17]_reg               +1.095  +0.425     +0.314     +0.586    0.132     0.265
10    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[9]_reg         +1.117  +0.905     +0.558     +0.787    0.047     0.093
11    axi_araddr[2]                     u_axi_regs.axi_rdata[10]_reg               +1.119  +0.448     +0.337     +0.609    0.132     0.266
12    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[15]_reg        +1.121  +0.927     +0.580     +0.793    0.046     0.090
13    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[2]_reg         +1.128  +0.908     +0.561     +0.797    0.048     0.093
14    axi_araddr[4]                     u_axi_regs.response[1]_reg                 +1.154  +0.714     +0.137     +0.626    0.109     0.214
15    axi_araddr[4]                     u_axi_regs.response[0]_reg                 +1.166  +0.662     +0.414     +0.638    0.110     0.214
16    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[13]_reg        +1.178  +0.977     +0.630     +0.854    0.045     0.089
17    axi_awaddr[9]                     u_axi_regs.axi_rdata[0]_reg                +1.197  +0.838     +0.638     +0.720    0.132     0.256
18    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[7]_reg         +1.210  +0.951     +0.604     +0.889    0.043     0.087
19    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[12]_reg        +1.219  +0.994     +0.646     +0.894    0.045     0.088
20    axi_araddr[2]                     u_axi_regs.axi_rdata[22]_reg               +1.228  +0.537     +0.425     +0.703    0.134     0.270
21    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[11]_reg        +1.228  +0.977     +0.629     +0.907    0.047     0.092
22    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[8]_reg         +1.231  +1.006     +0.659     +0.906    0.047     0.093
23    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[3]_reg         +1.243  +1.004     +0.657     +0.919    0.048     0.093
24    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[14]_reg        +1.248  +0.999     +0.652     +0.925    0.044     0.088
25    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[10]_reg        +1.253  +0.991     +0.644     +0.931    0.046     0.091
26    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[6]_reg         +1.268  +1.029     +0.681     +0.947    0.044     0.086
27    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[4]_reg         +1.270  +1.015     +0.668     +0.948    0.047     0.087
28    axi_araddr[2]                     u_axi_regs.axi_rdata[30]_reg               +1.323  +0.625     +0.514     +0.810    0.133     0.266
29    axi_araddr[2]                     u_axi_regs.axi_rdata[16]_reg               +1.324  +0.610     +0.498     +0.812    0.133     0.269
30    axi_araddr[2]                     u_axi_regs.axi_rdata[14]_reg               +1.343  +0.659     +0.547     +0.835    0.120     0.240
31    axi_araddr[2]                     u_axi_regs.axi_rdata[26]_reg               +1.361  +0.696     +0.584     +0.852    0.132     0.265
32    axi_araddr[2]                     u_axi_regs.axi_rdata[28]_reg               +1.374  +0.695     +0.584     +0.866    0.132     0.265
33    axi_awaddr[9]                     u_mem_bridge.request_address[7]_reg        +1.404  +1.112     +1.005     +0.920    0.184     0.379
34    u_frame_control.state_q[0]_reg    u_group_scanner.remaining_q[0]_reg         +1.405  +1.173     +0.825     +1.100    0.033     0.063
35    u_fanout_unit.exit_read_q[1]_reg  u_fanout_unit.next_index_q[7]_reg          +1.470  +1.387     +1.285     +1.109    0.043     0.068
36    axi_awaddr[9]                     u_mem_bridge.request_reg                   +1.481  +1.142     +0.942     +1.015    0.114     0.219
37    u_fanout_unit.exit_read_q[1]_reg  u_fanout_unit.next_index_q[6]_reg          +1.506  +1.478     +1.376     +1.153    0.042     0.067
38    word_end_ready                    u_word_end_recorder.word_end_data[0]_reg   +1.522  +1.645        n/a     +1.361    0.099     0.195
39    axi_awaddr[9]                     u_mem_bridge.request_address[4]_reg        +1.554  +0.934     +0.828     +1.075    0.224     0.582
40    word_end_ready                    u_word_end_recorder.word_end_data[13]_reg  +1.559  +1.546     +1.546     +1.396    0.117     0.259
41    word_end_ready                    u_word_end_recorder.word_end_data[8]_reg   +1.565  +1.573     +1.573     +1.403    0.119     0.264
42    word_end_ready                    u_word_end_recorder.word_end_data[23]_reg  +1.568  +1.549     +1.549     +1.409    0.111     0.246
43    word_end_ready                    u_word_end_recorder.word_end_data[20]_reg  +1.569  +1.582     +1.582     +1.410    0.107     0.237
44    word_end_ready                    u_word_end_recorder.word_end_data[19]_reg  +1.571  +1.560     +1.560     +1.410    0.114     0.254
45    axi_awaddr[9]                     u_axi_regs.axi_rdata[15]_reg               +1.581  +1.089     +0.889     +1.142    0.138     0.280
46    axi_awaddr[9]                     u_axi_regs.axi_rdata[1]_reg                +1.585  +1.117     +0.918     +1.147    0.135     0.273
47    word_end_ready                    u_word_end_recorder.word_end_data[24]_reg  +1.585  +1.623     +1.623     +1.428    0.107     0.238
48    word_end_ready                    u_word_end_recorder.word_end_data[16]_reg  +1.587  +1.652        n/a     +1.432    0.093     0.206
49    axi_awaddr[9]                     u_axi_regs.axi_rdata[13]_reg               +1.589  +1.118     +0.918     +1.153    0.133     0.268
50    word_end_ready                    u_word_end_recorder.word_end_data[27]_reg  +1.593  +1.544     +1.544     +1.436    0.106     0.237
====  ================================  =========================================  ======  ======  =========  =========  =======  ========

The shorter outline follows.

====  ================================  ========================================  ======  ======  =========  =========  =======  ========
Rank  Startpoint                        Endpoint register                             GR     Ext  Ext worst  Corner RC  Wire GR  Wire ext
====  ================================  ========================================  ======  ======  =========  =========  =======  ========
1     axi_awaddr[3]                     u_axi_regs.response[1]_reg                +0.015  -1.342     -1.342     -0.585    0.184     0.380
2     axi_awaddr[3]                     u_axi_regs.response[0]_reg                +0.102  -1.225     -1.225     -0.497    0.188     0.383
3     axi_awaddr[3]                     u_mem_bridge.request_address[4]_reg       +0.147  -0.954     -0.954     -0.466    0.186     0.380
4     axi_awaddr[3]                     u_mem_bridge.request_address[5]_reg       +0.430  -0.401     -0.401     -0.157    0.191     0.397
5     axi_awaddr[3]                     u_mem_bridge.request_address[0]_reg       +0.624  -0.295     -0.295     +0.038    0.163     0.334
6     axi_awaddr[3]                     u_mem_bridge.request_address[9]_reg       +0.643  -0.340     -0.340     +0.064    0.192     0.400
7     axi_awaddr[3]                     u_mem_bridge.request_address[1]_reg       +0.643  -0.506     -0.506     +0.065    0.162     0.343
8     axi_awaddr[3]                     u_mem_bridge.request_address[8]_reg       +0.741  -0.174     -0.174     +0.174    0.186     0.384
9     axi_awaddr[3]                     u_axi_regs.axi_rdata[26]_reg              +0.925  -0.040     -0.067     +0.399    0.182     0.375
10    axi_awaddr[3]                     u_axi_regs.irq_enable_reg                 +0.962  +0.016     +0.016     +0.387    0.132     0.261
11    axi_awaddr[3]                     u_axi_regs.axi_rdata[14]_reg              +0.976  -0.022     -0.022     +0.458    0.183     0.375
12    axi_awaddr[3]                     u_axi_regs.axi_rdata[25]_reg              +0.992  +0.012     +0.012     +0.476    0.183     0.376
13    axi_awaddr[3]                     u_axi_regs.axi_rdata[20]_reg              +1.012  +0.187     +0.108     +0.492    0.182     0.375
14    axi_awaddr[3]                     u_axi_regs.axi_rdata[28]_reg              +1.016  +0.010     +0.010     +0.502    0.183     0.376
15    axi_awaddr[3]                     u_axi_regs.axi_rdata[22]_reg              +1.016  +0.037     +0.037     +0.503    0.183     0.376
16    axi_awaddr[3]                     u_mem_bridge.request_reg                  +1.017  -0.003     -0.003     +0.467    0.173     0.355
17    axi_awaddr[3]                     u_axi_regs.axi_rdata[17]_reg              +1.028  +0.069     +0.069     +0.512    0.184     0.378
18    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[2]_reg         +1.039  +0.631     +0.631     +0.602    0.051     0.096
19    axi_awaddr[3]                     u_axi_regs.axi_rdata[30]_reg              +1.055  +0.070     +0.070     +0.543    0.183     0.376
20    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[5]_reg         +1.069  +0.869     +0.808     +0.660    0.049     0.093
21    u_group_scanner.prime_q[0]_reg    u_group_scanner.next_remaining_q[9]_reg   +1.076  +1.134     +1.110     +0.837    0.030     0.057
22    axi_awaddr[3]                     u_axi_regs.axi_rdata[10]_reg              +1.077  +0.075     +0.075     +0.567    0.183     0.375
23    axi_awaddr[3]                     u_axi_regs.axi_rdata[16]_reg              +1.084  +0.123     +0.123     +0.573    0.184     0.378
24    u_group_scanner.prime_q[0]_reg    u_group_scanner.next_remaining_q[10]_reg  +1.089  +0.913     +0.913     +0.807    0.044     0.085
25    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[3]_reg         +1.098  +0.728     +0.728     +0.661    0.050     0.095
26    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[7]_reg         +1.099  +0.743     +0.743     +0.669    0.051     0.095
27    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[6]_reg         +1.141  +0.802     +0.802     +0.711    0.051     0.095
28    u_group_scanner.prime_q[0]_reg    u_group_scanner.next_remaining_q[15]_reg  +1.157  +1.021     +1.021     +0.879    0.044     0.091
29    axi_awaddr[10]                    u_mem_bridge.request_address[7]_reg       +1.170  +0.536     +0.384     +0.632    0.143     0.306
30    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[4]_reg         +1.178  +0.974     +0.974     +0.773    0.049     0.093
31    axi_awaddr[3]                     u_axi_regs.axi_rdata[11]_reg              +1.270  +0.234     +0.234     +0.764    0.178     0.361
32    axi_awaddr[3]                     u_axi_regs.axi_rdata[19]_reg              +1.273  +0.283     +0.283     +0.767    0.176     0.357
33    axi_awaddr[3]                     u_axi_regs.axi_rdata[15]_reg              +1.288  +0.309     +0.309     +0.784    0.177     0.358
34    axi_awaddr[3]                     u_axi_regs.axi_rdata[18]_reg              +1.295  +0.311     +0.311     +0.792    0.178     0.361
35    axi_awaddr[3]                     u_axi_regs.axi_rdata[31]_reg              +1.301  +0.300     +0.300     +0.799    0.178     0.361
36    u_fanout_unit.exit_read_q[0]_reg  u_fanout_unit.next_index_q[1]_reg         +1.303  +1.000     +1.000     +0.881    0.050     0.093
37    axi_awaddr[3]                     u_axi_regs.axi_rdata[23]_reg              +1.323  +0.333     +0.333     +0.823    0.177     0.359
38    axi_awaddr[3]                     u_axi_regs.axi_rdata[21]_reg              +1.327  +0.342     +0.342     +0.827    0.176     0.357
39    axi_awaddr[3]                     u_axi_regs.axi_rdata[24]_reg              +1.330  +0.328     +0.328     +0.830    0.177     0.359
40    u_group_scanner.prime_q[0]_reg    u_group_scanner.next_remaining_q[12]_reg  +1.333  +1.030     +1.030     +1.069    0.044     0.088
41    axi_awaddr[3]                     u_axi_regs.axi_rdata[13]_reg              +1.339  +0.326     +0.326     +0.840    0.178     0.360
42    axi_awaddr[3]                     u_axi_regs.axi_rdata[1]_reg               +1.351  +0.344     +0.344     +0.853    0.178     0.360
43    axi_awaddr[10]                    u_axi_regs.irq_done_reg                   +1.378  +0.624     +0.624     +0.842    0.103     0.215
44    axi_awaddr[3]                     u_axi_regs.axi_rdata[3]_reg               +1.387  +0.431     +0.431     +0.890    0.174     0.352
45    axi_awaddr[3]                     u_axi_regs.axi_rdata[7]_reg               +1.398  +0.468     +0.468     +0.902    0.173     0.351
46    axi_awaddr[10]                    u_mem_bridge.request_address[11]_reg      +1.403  +0.474     +0.474     +0.889    0.134     0.295
47    axi_awaddr[3]                     u_mem_bridge.request_address[6]_reg       +1.409  +0.608     +0.608     +0.901    0.181     0.375
48    axi_awaddr[3]                     u_axi_regs.axi_rdata[6]_reg               +1.412  +0.455     +0.455     +0.917    0.178     0.360
49    axi_awaddr[3]                     u_axi_regs.axi_rdata[8]_reg               +1.422  +0.471     +0.471     +0.930    0.173     0.351
50    axi_awaddr[3]                     u_axi_regs.axi_rdata[2]_reg               +1.423  +0.478     +0.478     +0.929    0.178     0.361
====  ================================  ========================================  ======  ======  =========  =========  =======  ========

The summary over the same 50 paths of each outline is given below.

==========================================  ===============  ===============
50 worst at global route                    base             short
==========================================  ===============  ===============
worst slack, global route                   +0.498           +0.015
worst slack, extracted, same pins           +0.138           -1.342
missing on extracted wires, same pins       0                11
slack change, mean and median               -0.312, -0.253   -0.816, -0.958
slack change, worst and 10th percentile     -0.773, -0.679   -1.357, -1.021
wire delay, mean, global route              0.098            0.146
wire delay, mean, extracted                 0.201            0.298
cell delay, mean, global route              7.790            8.571
cell delay, mean, extracted                 7.989            9.231
==========================================  ===============  ===============

Taken with the 50 worst endpoints on extracted wires as well (99 paths
in the base outline, 60 in the shorter one), the worst change is
-1.041 and -1.357 ns. Clock latency and setup time move by 0.02 ns or
less on average, so the change is all in the data path. The wire delay
doubles, but it is small. Most of the loss is cell delay: the
same cells drive more load, their output slews rise, and the next cell
is slower again. Along the shorter outline's worst path the stage loads
and delays (cell arc plus the net arc after it) were as follows. Loads
are in fF, delays in ns. The path starts at ``axi_awaddr[3]`` and ends
at ``u_axi_regs.response[1]_reg``.

==================  ==========  =======  ======  =========  =======  ======  =========
Driver              Cell        Load GR  Ext     Corner RC  Delay    Ext     Corner RC
==================  ==========  =======  ======  =========  =======  ======  =========
input6076/X         buf_4       369.7    403.8   399.0      1.376    1.500   1.480
_31852_/Y           inv_1       27.6     33.8    29.3       0.864    1.016   0.936
_31854_/Y           nand3_1     18.1     24.4    19.3       0.521    0.648   0.558
_31855_/Y           nand2_1     6.0      5.8     6.1        0.254    0.283   0.262
_31857_/Y           nand2_2     97.1     104.7   104.8      0.670    0.721   0.718
_31861_/Y           nand3_2     26.6     29.5    27.9       0.614    0.665   0.648
_31864_/Y           nand2_4     256.0    293.4   270.1      1.108    1.269   1.170
_31865_/Y           inv_4       67.0     79.0    71.0       0.539    0.638   0.572
_31866_/Y           nor2_8      131.0    157.1   140.1      0.760    0.903   0.810
_32029_/Y           nor2_1      13.7     14.8    14.5       0.421    0.470   0.443
_32030_/Y           nor2_1      42.8     51.0    45.6       1.082    1.275   1.150
_32057_/Y           a21oi_2     32.1     40.0    34.5       0.692    0.824   0.735
wire6251/X          buf_6       45.2     50.9    48.9       0.431    0.473   0.441
==================  ==========  =======  ======  =========  =======  ======  =========

Small gates drive 14 to 400 fF at slews of 0.3 to 1.5 ns there
(``_32030_/Y`` reaches 1.479 ns on extracted wires), so 8 to 35% more
load on 12 of the 13 stages adds up to 1.16 ns of cell delay.

3. Cause
========

The platform's layer RC (``setRC.tcl``) matches the nominal extraction,
and the flow uses it unchanged at every corner. Sign-off and the repair
stage extract the slow corner with the maximum rules
(``rules.openrcx.sky130A.max.calibre``). Over the 208 (base) and 237
(short) nets of the paths, the global-route estimate and the three extractions of
``5_route.odb`` gave these totals of wire capacitance and resistance.

==============================  =================  =================
Path nets                       base               short
==============================  =================  =================
estimate, platform layer RC     6.553 pF, 46.7 k   4.883 pF, 35.3 k
extraction, nominal rules       6.565 pF, 47.4 k   4.930 pF, 34.5 k
extraction, maximum rules       7.097 pF, 58.0 k   5.367 pF, 41.8 k
extraction, minimum rules       5.868 pF, 40.0 k   4.365 pF, 29.4 k
estimate, slow-corner layer RC  7.110 pF, 57.0 k   5.298 pF, 43.1 k
==============================  =================  =================

Resistance is in kohm. The estimate equals the nominal extraction to
within 2.5%, and the slow corner has 8 to 9% more capacitance and 21 to
22% more resistance. Over every net of the design the estimate lies
between the two: 504 pF estimated against 482 pF nominal and 525 pF
maximum in the base outline, and 507, 488 and 532 pF in the shorter
one.

The shorter outline's AXI decode loses more than the rest because its
nets lie where the wiring is densest. On nine of its worst path's 13
nets 59% of the extracted capacitance is coupling, against 54% over
the whole design, and its met1 and met2 nets carry 0.20 to 0.22 fF/um
against a design average of 0.183 to 0.188 fF/um. A per-layer value
cannot follow that, which is why the shorter outline keeps a gap in
section 4.

The other suspects were measured and ruled out for setup.

- Detours. The detailed routes of the path nets are shorter than their
  global routes (25,600 against 30,477 um in the shorter outline,
  35,604 against 42,069 um in the base one). No path net over 2 fF is
  more than 7% longer than its guide, and the median is 0.69 of it,
  because the global route counts whole routing cells. Over the design the detailed
  route is 3% longer (2.728 against 2.647 m, shorter outline). The
  route through band 3 was not mapped, but no path net shows a detour.
- Diodes. The 7,649 and 8,459 diodes of the global-route stage are in
  both views. The route stage added 1,276 and 1,290 more, of which 5
  sit on path nets of the base outline (5 fF) and none on the shorter
  one. They matter for slew (section 5), not for these paths.
- met1. Its share of wire is 31 to 32% in the global and the detailed
  route. On the path nets met1 and met2 fell from 20,479 to 15,287 um.

4. Layer RC for the estimates
=============================

Three sets of layer values were tried on the global-route databases.

- Slow-corner scaling (base-estimates-3, short-estimates-3). Every
  layer's and via's value from ``setRC.tcl`` is given again with
  ``set_layer_rc -corner slow``, capacitance times 1.085 and resistance
  times 1.22, from the ratios of section 3. The typical and fast
  corners keep the platform's values.
- Per-layer fit to routed lengths (base-estimates-4,
  short-estimates-4). A least-squares fit of each net's extracted
  capacitance and resistance to its detailed-route length on each
  layer, over all 37,600 nets, gave 0.187, 0.183, 0.217 and 0.196
  fF/um and 1.65, 1.62, 0.21 and 0.19 ohm/um for met1 to met4.
- Per-layer fit to global-route lengths (base-estimates-5,
  short-estimates-5), the same fit against the guides' lengths.

The worst slack of each view follows.

==============================  =======  =======
Worst setup slack (ns)          base     short
==============================  =======  =======
platform layer RC               +0.498   +0.015
slow-corner scaling             -0.070   -0.585
per-layer fit, routed lengths   -0.247   -0.665
per-layer fit, guide lengths    +0.607   +0.224
extracted wires                 -0.062   -1.342
==============================  =======  =======

The fits move some layers up and others down, and the resulting paths
end up too pessimistic or too optimistic, so they were dropped. The
slow-corner scaling brings the base outline's worst path to within
8 ps of the extraction and the path nets' totals to within 3%. Over
the whole design it is 4% high in capacitance (547 against 525 pF in
the base outline, 550 against 532 pF in the shorter one) and 11% high
in resistance. The residual change in slack (ns) from that estimate to
the extracted wires, over all matched paths, is given below.

==========================================  ================  ================
Slow-corner layer RC to extracted           base (99 paths)   short (60 paths)
==========================================  ================  ================
mean                                        -0.101            -0.334
10th percentile                             -0.334            -0.509
worst                                       -0.443            -0.757
==========================================  ================  ================

5. Slew and load margins
========================

Further sessions of runs 1 to 3 of each outline set the slew limit to
0.75 ns, which lists the slew of every pin above it in each view, and
read the estimated load of every pin that is over its load limit on
extracted wires. The extracted wires put 915 (base) and 1,428 (short)
pins over 1.5 ns and 39 and 108 over their load limit, within five
pins of sign-off's figures on signoff-2. Of the slew misses, 155 and
253 are on diodes that the route stage added, which no margin at global
route can see. For the rest, the table gives how many a repair at
global route would have taken on with a given margin, that is how many
had a slew over 1.5 ns times (1 - margin) or a load over the limit
times (1 - margin) in the estimate.

=====================================  ==============  ============  ===============  ============
Caught at global route                 base, platform  base, slow    short, platform  short, slow
=====================================  ==============  ============  ===============  ============
slew, 0%                               278             419           343              757
slew, 10%                              538             695           898              1,085
slew, 20%                              742             757           1,117            1,163
slew, 30%                              757             760           1,168            1,169
slew, 50%                              760             760           1,175            1,175
slew misses present at global route    760             760           1,175            1,175
load, 0%                               14              23            66               84
load, 20%                              39              39            106              107
load, 30%                              39              39            108              108
=====================================  ==============  ============  ===============  ============

Platform stands for the platform's layer RC and slow for the
slow-corner scaling. On the pins over the limit, the extracted slew is
1.19 times the estimate in the median and up to 2.2 times with the
platform's values, and 1.11 and 1.7 times with the slow-corner
values. The extracted load is up to
1.41 and 1.30 times the estimate. The margins cost work: with the
platform's values a 20% slew margin takes on 2,344 and 2,937 pins and a
30% margin 4,407 and 4,934, against 3,329 and 3,922 for 20% with the
slow-corner values.

6. Recommended settings
=======================

The figures above give these settings for the repair at global route.

=================================  =================  ==================  =========================================
Setting                            Platform layer RC  Slow-corner RC      Reason
=================================  =================  ==================  =========================================
layer RC, slow corner              as platform        C x1.085, R x1.22   path nets within 3% of extraction
``repair_design -slew_margin``     30                 20                  99% of present slew misses seen
``repair_design -cap_margin``      30                 20                  all loads seen, 107 of 108 short at 20
``repair_timing -setup_margin``    1.4 ns             0.8 ns              worst change -1.357 and -0.757 ns
=================================  =================  ==================  =========================================

The slow-corner RC is the recommended way. It is given after
``setRC.tcl`` is sourced, as ``set_layer_rc -corner slow`` for li1 to
met5 and the five vias, with the platform's capacitance times 1.085
and resistance times 1.22 (met1 0.1870 fF/um and 1.089 ohm/um, met3
0.2332 fF/um and 0.191 ohm/um, for example). The fast corner's
extraction had 0.89 times the capacitance and 0.85 times the
resistance of the nominal one on the path nets, which would be the
matching ``-corner fast`` values, but hold was not measured here. With
the slow-corner RC, a 0.8 ns setup margin covers the worst residual of
both outlines. It puts 17 (base) and 32 (short) endpoints under the
margin at global route, against 1 and 4 under zero. The shorter
outline's AXI write-address decode is still estimated 0.76 ns better
than its extracted figure, because of its dense neighbourhood. The margin covers
it, but spreading that logic would remove the cause. The 155 and 253
slew misses on diodes from the route stage must still be repaired
after the detailed route.

7. Unchecked and failed
=======================

- Hold was not compared. The extracted sessions read only the slow
  SPEF, so their fast-corner figures mean nothing.
- The fast-corner factors were not tried.
- The endpoint counts under a margin come from the 60 worst endpoints
  of each clock group, which is enough up to 1.0 ns of slack.
- The per-layer fits cannot separate a layer's resistance from its
  vias', so their resistance values are rough.
- Band 3's geometry was not mapped against the routes.
- These databases come from the global-route stage before its repair
  after the diodes was added, so their estimates already break the
  slew limit on 316 (base) and 429 (short) pins. The margins in
  section 5 assume the repair runs after the diodes, as the stage now
  does, but no stage was run with them.
- Nothing here was checked by the sign-off tool.
