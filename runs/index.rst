.. ======================================================================
.. index.rst: table of runs
.. ======================================================================

####
Runs
####

Every run that decided something is listed below, failed ones too, with
a record of its cause and fix. Slack figures are at the slow corner
(ss, 100 C, 1.60 V) in functional mode, hold at the fast corner, from
the flow's own timer with placement or global-route parasitics. Area is
the standard-cell area, taps included.

======================  =======  ============  ========  ==========  =======  ==========  ======  =========  ===============================
Run                     Commit   Stage         WNS (ns)  TNS (ns)    Hold     Overflow    DRC     Area um2   Record
======================  =======  ============  ========  ==========  =======  ==========  ======  =========  ===============================
function-1              66d89c6  RTL checks    n/a       n/a         n/a      n/a         n/a     n/a        `function <function.rst>`_
synth-1                 66d89c6  synthesis     n/a       n/a         n/a      n/a         n/a     268,215    `synthesis <synthesis.rst>`_
short-place-1           66d89c6  placement     -4.389    -266.2      +0.050   n/a         n/a     362,728    `short outline <short.rst>`_
short-groute-2          note 1   global route  -6.314    -797.5      +0.053   10,257      n/a     443,402    `short outline <short.rst>`_
short-groute-3          note 1   global route  -7.074    -162.5      +0.102   775         n/a     366,565    `short outline <short.rst>`_
short-place-4           0e9bb4f  placement     +0.136    0.0         +0.096   n/a         n/a     371,661    `short outline <short.rst>`_
short-groute-4          0e9bb4f  global route  -1.857    -23.3       +0.100   1,484       n/a     371,661    `short outline <short.rst>`_
base-place-1            0e9bb4f  placement     +0.704    0.0         +0.132   n/a         n/a     371,996    `base outline <base.rst>`_
base-groute-1           0e9bb4f  global route  -3.370    -5.7        +0.135   68          n/a     371,996    `base outline <base.rst>`_
function-2              36e4ecb  RTL checks    n/a       n/a         n/a      n/a         n/a     n/a        `function <function.rst>`_
base-place-2            note 2   placement     -2.148    -2.1        +0.132   n/a         n/a     369,240    `base outline <base.rst>`_
base-cts-2              note 2   clock tree    +0.339    0.0         +0.034   n/a         n/a     428,087    `base outline <base.rst>`_
base-groute-2           note 2   global route  -1.890    -29.4       -0.138   647         n/a     428,087    `base outline <base.rst>`_
short-place-5           note 2   placement     +0.726    0.0         +0.106   n/a         n/a     354,775    `center strip <center.rst>`_
short-cts-5             note 2   clock tree    +0.224    0.0         +0.040   n/a         n/a     408,399    `center strip <center.rst>`_
short-groute-5          note 2   global route  -0.927    -7.9        -0.105   41          n/a     408,399    `center strip <center.rst>`_
base-place-3            note 2   placement     +1.710    0.0         +0.119   n/a         n/a     351,109    `center strip <center.rst>`_
base-cts-3              note 2   clock tree    +0.719    0.0         +0.047   n/a         n/a     406,796    `center strip <center.rst>`_
base-groute-3           note 2   global route  +0.281    0.0         -0.437   1,907       n/a     406,796    `center strip <center.rst>`_
base-place-4            note 3   placement     +0.589    0.0         +0.107   n/a         n/a     355,148    `center strip <center.rst>`_
base-cts-4              note 3   clock tree    +0.186    0.0         +0.039   n/a         n/a     402,262    `center strip <center.rst>`_
base-groute-5           acea0b7  global route  +0.494    0.0         +0.053   0           n/a     426,822    `center strip <center.rst>`_
base-route-5            acea0b7  detail route  n/a       n/a         n/a      0           15,987  n/a        `center strip <center.rst>`_
base-groute-6           a33188e  global route  -2.120    -37.3       -0.156   80          n/a     406,241    `center strip <center.rst>`_
base-route-7            369b66b  GDS           -0.091    -0.1        +0.036   0           0       430,015    `center strip <center.rst>`_
short-place-6           acea0b7  placement     -0.274    -0.3        +0.104   n/a         n/a     352,932    `center strip <center.rst>`_
short-cts-6             acea0b7  clock tree    +0.287    0.0         +0.030   n/a         n/a     399,728    `center strip <center.rst>`_
short-groute-6          acea0b7  global route  -0.007    -0.0        +0.055   0           n/a     426,243    `center strip <center.rst>`_
short-route-6           acea0b7  detail route  n/a       n/a         n/a      0           0       426,243    `center strip <center.rst>`_
signoff-1               ab87050  sign-off      -0.091    -0.1        +0.036   n/a         0       413,543    `sign-off runs <signoff.rst>`_
base-route-8            97a8ef9  GDS           -0.091    -0.1        +0.036   0           0       430,015    `sign-off runs <signoff.rst>`_
short-route-8           97a8ef9  GDS           -1.358    -5.5        +0.037   0           0       429,471    `sign-off runs <signoff.rst>`_
signoff-2 (base)        97a8ef9  sign-off      -0.091    -0.1        +0.036   n/a         0       413,543    `sign-off runs <signoff.rst>`_
signoff-2 (short)       97a8ef9  sign-off      -1.359    -5.5        +0.036   n/a         0       413,952    `sign-off runs <signoff.rst>`_
base-eco-8              69b27fb  GDS           -2.017    -48.6       +0.033   n/a         0       431,867    `sign-off runs <signoff.rst>`_
short-eco-8             69b27fb  GDS           -2.000    -40.5       +0.046   n/a         0       431,396    `sign-off runs <signoff.rst>`_
signoff-3 (base)        69b27fb  sign-off      -2.017    -48.6       +0.029   n/a         0       415,395    `sign-off runs <signoff.rst>`_
signoff-3 (short)       69b27fb  sign-off      -2.000    -40.5       +0.046   n/a         0       415,878    `sign-off runs <signoff.rst>`_
base-place-9            note 4   placement     +0.589    0.0         +0.099   n/a         n/a     355,144    `clock balance <clock.rst>`_
base-cts-9              note 4   clock tree    +0.186    0.0         +0.034   n/a         n/a     401,830    `clock balance <clock.rst>`_
base-groute-9           note 4   global route  -0.088    -0.1        -0.038   0           n/a     429,433    `clock balance <clock.rst>`_
base-groute-10          note 4   global route  +0.673    0.0         +0.050   0           n/a     429,736    `clock balance <clock.rst>`_
base-estimates          note 5   analysis      +0.498    n/a         n/a      n/a         n/a     n/a        `estimates <estimates.rst>`_
short-estimates         note 5   analysis      +0.015    n/a         n/a      n/a         n/a     n/a        `estimates <estimates.rst>`_
base-ant-1              note 6   analysis      n/a       n/a         n/a      n/a         n/a     n/a        `antenna scheme <antenna.rst>`_
short-ant-1             note 6   analysis      n/a       n/a         n/a      n/a         n/a     n/a        `antenna scheme <antenna.rst>`_
base-ant-2              note 6   global route  +0.786    0.0         +0.050   0           n/a     411,067    `antenna scheme <antenna.rst>`_
base-place-11           94cc153  placement     +1.579    0.0         +0.138   n/a         n/a     358,884    `one netlist <netlist.rst>`_
short-place-9           94cc153  placement     +0.730    0.0         +0.138   n/a         n/a     n/a        `one netlist <netlist.rst>`_
base-cts-11             1ce73a4  clock tree    +0.708    0.0         +0.031   n/a         n/a     n/a        `one netlist <netlist.rst>`_
base-groute-11          1ce73a4  global route  +0.055    n/a         -0.035   n/a         n/a     n/a        `one netlist <netlist.rst>`_
base-cts-12             note 7   clock tree    +1.099    0.0         +0.035   n/a         n/a     379,045    `clock structure <clock.rst>`_
base-cts-13             note 7   clock tree    +0.701    0.0         +0.030   n/a         n/a     385,751    `clock structure <clock.rst>`_
base-cts-14             note 7   clock tree    +1.028    0.0         +0.028   n/a         n/a     382,802    `clock structure <clock.rst>`_
base-cts-15             note 7   clock tree    +0.987    0.0         +0.031   n/a         n/a     383,963    `clock structure <clock.rst>`_
base-cts-16             note 7   clock tree    +1.042    0.0         +0.037   n/a         n/a     386,094    `clock structure <clock.rst>`_
base-groute-16          note 7   global route  +0.868    0.0         +0.050   0           n/a     393,290    `clock structure <clock.rst>`_
base-cts-17             note 7   clock tree    +1.023    0.0         +0.028   n/a         n/a     388,359    `clock structure <clock.rst>`_
base-cts-18             note 7   clock tree    +1.052    0.0         +0.035   n/a         n/a     386,975    `clock structure <clock.rst>`_
base-groute-18          note 7   global route  +0.812    0.0         +0.050   0           n/a     393,505    `clock structure <clock.rst>`_
base-eco-9              note 8   ECO           n/a       n/a         n/a      n/a         n/a     n/a        `incremental repair <eco.rst>`_
base-eco-10             note 8   ECO           n/a       n/a         n/a      n/a         0       n/a        `incremental repair <eco.rst>`_
base-eco-11             note 8   ECO           +0.415    0.0         +0.054   n/a         0       426,360    `incremental repair <eco.rst>`_
base-eco-12             note 8   ECO check     -10.990   n/a         +0.054   n/a         n/a     n/a        `incremental repair <eco.rst>`_
base-groute-19          note 9   global route  +0.185    0.0         +0.051   0           n/a     417,091    `sign-off runs <signoff.rst>`_
short-groute-7          note 9   global route  +0.184    0.0         +0.038   0           n/a     415,742    `sign-off runs <signoff.rst>`_
base-eco-13             note 9   GDS           +0.410    0.0         +0.054   n/a         0       426,360    `sign-off runs <signoff.rst>`_
short-eco-9             note 9   ECO, stopped  -0.075    -0.1        +0.042   n/a         n/a     423,232    `sign-off runs <signoff.rst>`_
short-eco-10            note 9   ECO, first    -6.096    -71.8       +0.050   n/a         n/a     423,771    `sign-off runs <signoff.rst>`_
short-eco-11            note 9   ECO, stopped  +0.074    0.0         +0.050   n/a         n/a     423,296    `sign-off runs <signoff.rst>`_
base-route-10           note 10  detail route  +0.481    0.0         +0.018   0           0       401,221    `sign-off runs <signoff.rst>`_
short-route-10          note 10  detail route  +0.742    0.0         +0.004   0           0       398,069    `sign-off runs <signoff.rst>`_
base-eco-14             note 10  ECO, refused  +0.498    0.0         +0.045   n/a         0       n/a        `sign-off runs <signoff.rst>`_
signoff-4 (base)        note 9   sign-off      +0.410    0.0         +0.054   n/a         1,215   410,053    `sign-off runs <signoff.rst>`_
base-eco-15             note 11  ECO, first    +0.602    0.0         -0.091   n/a         n/a     402,328    `incremental repair <eco.rst>`_
short-eco-12            note 11  ECO, first    +0.742    0.0         -0.049   n/a         n/a     399,259    `incremental repair <eco.rst>`_
base-eco-16             note 11  ECO, crashed  +0.602    0.0         +0.050   n/a         0       402,639    `incremental repair <eco.rst>`_
short-eco-13            note 11  ECO, crashed  +0.742    0.0         +0.051   n/a         0       399,700    `incremental repair <eco.rst>`_
base-eco-17             note 11  ECO, crashed  +0.602    0.0         -0.091   n/a         n/a     402,328    `incremental repair <eco.rst>`_
base-eco-18             note 11  ECO, bisect   n/a       n/a         n/a      n/a         n/a     n/a        `incremental repair <eco.rst>`_
base-eco-19             note 11  ECO, crashed  +0.602    0.0         -0.091   n/a         n/a     402,328    `incremental repair <eco.rst>`_
base-eco-20             note 11  ECO, first    +0.603    0.0         -0.092   n/a         n/a     402,328    `incremental repair <eco.rst>`_
base-eco-21             063663b  ECO, stopped  +0.603    0.0         +0.050   n/a         421     402,649    `incremental repair <eco.rst>`_
short-eco-15            063663b  ECO, refused  +0.394    0.0         +0.035   n/a         0       n/a        `incremental repair <eco.rst>`_
base-eco-22             c1c690f  ECO, stopped  +0.603    0.0         +0.050   n/a         390     402,649    `incremental repair <eco.rst>`_
short-eco-16            0d9f03e  GDS           +0.750    0.0         +0.038   n/a         0       n/a        `incremental repair <eco.rst>`_
base-eco-23             93036a9  ECO, stopped  +0.603    0.0         +0.050   n/a         421     402,649    `incremental repair <eco.rst>`_
base-eco-24             8d7cbef  ECO, stopped  +0.602    0.0         +0.050   n/a         130     n/a        `incremental repair <eco.rst>`_
short-eco-17            8d7cbef  GDS           +0.747    0.0         +0.037   n/a         0       n/a        `incremental repair <eco.rst>`_
base-eco-25             bcff5e5  ECO, stopped  +0.602    0.0         +0.050   n/a         130     n/a        `incremental repair <eco.rst>`_
base-eco-26             e650d0a  ECO, stopped  +0.602    0.0         +0.050   n/a         121     n/a        `incremental repair <eco.rst>`_
base-eco-pa             4ae2c8d  ECO, written  +0.602    0.0         +0.050   n/a         n/a     402,639    `incremental repair <eco.rst>`_
base-ecoroute-1         4ae2c8d  ECO, stopped  n/a       n/a         n/a      n/a         130     n/a        `incremental repair <eco.rst>`_
base-ecoroute-2         4ae2c8d  ECO, route    n/a       n/a         n/a      n/a         0       n/a        `incremental repair <eco.rst>`_
base-eco-27             fa438df  ECO           +0.594    0.0         +0.047   n/a         0       403,402    `incremental repair <eco.rst>`_
short-eco-18            fa438df  ECO           +0.833    0.0         +0.027   n/a         0       400,117    `incremental repair <eco.rst>`_
signoff-7 (base)        note 13  sign-off      +0.601    0.0         +0.046   n/a         0       387,742    `sign-off runs <signoff.rst>`_
signoff-7 (short)       note 13  sign-off      +0.832    0.0         +0.027   n/a         0       385,574    `sign-off runs <signoff.rst>`_
base-eco-28             62916ed  ECO           +1.067    0.0         +0.045   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-eco-19            62916ed  ECO, stopped  +0.286    0.0         n/a      n/a         n/a     n/a        `sign-off runs <signoff.rst>`_
signoff-8 (base)        62916ed  sign-off      +1.067    0.0         +0.044   n/a         0       386,743    `sign-off runs <signoff.rst>`_
base-eco-29             21dfa66  ECO           +0.982    0.0         +0.037   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-groute-8          21dfa66  global route  stopped   n/a         n/a      n/a         n/a     n/a        `sign-off runs <signoff.rst>`_
signoff-9 (base)        21dfa66  sign-off      +0.982    0.0         +0.034   n/a         0       377,550    `sign-off runs <signoff.rst>`_
base-eco-30             4fc5bdf  ECO, refused  +0.918    0.0         +0.022   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-eco-20            4fc5bdf  ECO, refused  +0.727    0.0         +0.050   n/a         0       n/a        `sign-off runs <signoff.rst>`_
base-groute-12          0906a0e  global route  +1.126    0.0         +0.050   0           n/a     n/a        `sign-off runs <signoff.rst>`_
short-groute-9          0906a0e  global route  +0.841    0.0         +0.052   0           n/a     n/a        `sign-off runs <signoff.rst>`_
base-eco-31             358cd0a  ECO           +0.282    0.0         +0.046   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-eco-21            358cd0a  ECO           +0.775    0.0         +0.041   n/a         0       n/a        `sign-off runs <signoff.rst>`_
signoff-11 (base)       note 14  sign-off      +0.277    0.0         +0.045   n/a         0       380,130    `sign-off runs <signoff.rst>`_
signoff-11 (short)      note 14  sign-off      +0.773    0.0         +0.042   n/a         0       379,490    `sign-off runs <signoff.rst>`_
base-ecolast-1          01ac291  ECO, last     +0.998    0.0         +0.046   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-eco-22            2cd5810  ECO, stopped  +0.796    0.0         -0.084   n/a         n/a     n/a        `sign-off runs <signoff.rst>`_
short-eco-23            8ac2fc5  ECO, stopped  +0.796    0.0         -0.084   n/a         n/a     n/a        `sign-off runs <signoff.rst>`_
short-ecolast-1         0517f61  ECO, last     +0.775    0.0         +0.041   n/a         0       n/a        `sign-off runs <signoff.rst>`_
base-groute-13          0517f61  global route  +1.126    0.0         +0.050   0           n/a     n/a        `sign-off runs <signoff.rst>`_
short-groute-10         0517f61  global route  +0.841    0.0         +0.052   0           n/a     n/a        `sign-off runs <signoff.rst>`_
base-eco-32             0517f61  ECO, last     +0.998    0.0         +0.046   n/a         0       n/a        `sign-off runs <signoff.rst>`_
short-eco-24            0517f61  ECO, last     +0.775    0.0         +0.041   n/a         0       n/a        `sign-off runs <signoff.rst>`_
signoff-12 (base)       note 15  sign-off      +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-12 (short)      note 15  sign-off      +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-13 (base)       ef27d56  release       +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-13 (short)      ef27d56  release       +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-14 (base)       def2e80  release       +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-14 (short)      def2e80  release       +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
eco11-1 to eco11-6      note 16  ECO           n/a       n/a         n/a      n/a         n/a     n/a        `release 1.1 <release-1.1.rst>`_
signoff-14 (eco base)   note 16  sign-off      +1.025    0.0         +0.046   n/a         0       381,100    `release 1.1 <release-1.1.rst>`_
signoff-14 (eco short)  note 16  sign-off      +0.860    0.0         +0.041   n/a         0       380,280    `release 1.1 <release-1.1.rst>`_
signoff-15 (base)       f02478a  sign-off      +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-15 (short)      f02478a  sign-off      +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-16 (base)       82298b3  sign-off      +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-16 (short)      82298b3  sign-off      +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-16 (eco base)   96cdfa7  sign-off      +0.958    0.0         +0.045   n/a         5       381,114    `release 1.1 <release-1.1.rst>`_
signoff-16 (eco short)  96cdfa7  ECO, stopped  n/a       n/a         n/a      n/a         n/a     n/a        `release 1.1 <release-1.1.rst>`_
signoff-17 (base)       0d79d8a  sign-off      +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-17 (short)      0d79d8a  sign-off      +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-17 (eco base)   note 17  sign-off      +0.969    0.0         +0.045   n/a         1       381,159    `release 1.1 <release-1.1.rst>`_
signoff-17 (eco short)  note 17  sign-off      +0.782    0.0         +0.041   n/a         3       380,228    `release 1.1 <release-1.1.rst>`_
eco11-7 (base)          note 18  sign-off      +0.957    0.0         +0.045   n/a         0       381,089    `release 1.1 <release-1.1.rst>`_
eco11-7 (short)         note 18  sign-off      +0.882    0.0         +0.041   n/a         0       380,409    `release 1.1 <release-1.1.rst>`_
signoff-18 (base)       bb9ab87  sign-off      +0.996    0.0         +0.045   n/a         0       380,163    `sign-off runs <signoff.rst>`_
signoff-18 (short)      bb9ab87  sign-off      +0.773    0.0         +0.042   n/a         0       379,569    `sign-off runs <signoff.rst>`_
signoff-18 (eco base)   bb9ab87  sign-off      +0.957    0.0         +0.045   n/a         0       381,089    `release 1.1 <release-1.1.rst>`_
signoff-18 (eco short)  bb9ab87  sign-off      +0.882    0.0         +0.041   n/a         0       380,409    `release 1.1 <release-1.1.rst>`_
function-3              8896264  RTL checks    n/a       n/a         n/a      n/a         n/a     n/a        `release 1.2 <release-1.2.rst>`_
signoff-19 (base)       note 19  sign-off      +1.225    0.0         +0.048   n/a         0       381,789    `release 1.2 <release-1.2.rst>`_
signoff-19 (short)      note 19  sign-off      +0.946    0.0         +0.050   n/a         0       377,252    `release 1.2 <release-1.2.rst>`_
signoff-20 (base)       note 20  sign-off      +1.225    0.0         +0.048   n/a         0       381,800    `release 1.2 <release-1.2.rst>`_
signoff-20 (short)      note 20  sign-off      +0.946    0.0         +0.050   n/a         0       377,252    `release 1.2 <release-1.2.rst>`_
base-cts-19             note 21  clock tree    +1.021    0.0         +0.041   n/a         n/a     376,736    `release 1.2 <release-1.2.rst>`_
short-cts-7             note 21  clock tree    +1.037    0.0         +0.038   n/a         n/a     374,851    `release 1.2 <release-1.2.rst>`_
signoff-21 (base)       note 21  sign-off      +1.377    0.0         +0.036   n/a         0       381,213    `release 1.2 <release-1.2.rst>`_
signoff-21 (short)      note 21  sign-off      +0.931    0.0         +0.040   n/a         0       376,858    `release 1.2 <release-1.2.rst>`_
release-21 (base)       884af44  release       +1.377    0.0         +0.036   n/a         0       381,213    `release 1.2 <release-1.2.rst>`_
release-21 (short)      884af44  release       +0.931    0.0         +0.040   n/a         0       376,858    `release 1.2 <release-1.2.rst>`_
signoff-22 (base)       6a166eb  ECO           +1.052    n/a         +0.051   n/a         n/a     n/a        `release 1.2 <release-1.2.rst>`_
signoff-22 (short)      6a166eb  ECO, stopped  +0.951    n/a         +0.039   n/a         n/a     n/a        `release 1.2 <release-1.2.rst>`_
repeat-place            note 22  placement     n/a       n/a         n/a      n/a         n/a     n/a        `release 1.2 <release-1.2.rst>`_
signoff-23 (base)       note 23  sign-off      +1.377    0.0         +0.036   n/a         0       381,213    `release 1.2 <release-1.2.rst>`_
signoff-23 (short)      note 23  ECO, stopped  +1.354    0.0         +0.018   n/a         0       n/a        `release 1.2 <release-1.2.rst>`_
short-ecoant-1          db2d3b6  ECO, antenna  n/a       n/a         n/a      n/a         0       n/a        `incremental repair <eco.rst>`_
short-capture-1         note 12  global route  -0.066    n/a         n/a      stopped     n/a     n/a        `short outline <short.rst>`_
short-capture-2         c749c23  global route  +0.837    0.0         +0.050   0           n/a     n/a        `short outline <short.rst>`_
base-tree-1             note 12  clock tree    n/a       n/a         n/a      n/a         n/a     n/a        `clock structure <clock.rst>`_
base-tree-3             62916ed  global route  +0.269    0.0         +0.050   n/a         n/a     n/a        `clock structure <clock.rst>`_
signoff-6 (short)       8d7cbef  sign-off      +0.747    0.0         +0.037   n/a         0       384,645    `sign-off runs <signoff.rst>`_
======================  =======  ============  ========  ==========  =======  ==========  ======  =========  ===============================

Note 1: these runs used RTL and flow scripts from the working tree
between commits 66d89c6 and 36e4ecb, while the timing changes were
being made. Their figures place the floorplan changes, not the RTL.

Note 2: these runs used flow scripts from the working tree between
commits 7e75712 and acea0b7, while the clock-tree, routing and
floorplan stages were written. Each record says what the run had.

Note 3: these runs used the floorplan of commit acea0b7 before two
values of the shorter outline changed, so the base outline's floorplan
is that of acea0b7. The stages after them ran from acea0b7.

Note 4: these runs used the flow scripts of the working tree after
commit 69b27fb, which the next commit holds, at three threads in a
folder of their own, on the netlist and floorplan of commit 97a8ef9.

Note 5: these analyses read the global-route and routed databases of
signoff-2 (commit 97a8ef9) with scripts that commit 1ce73a4 holds. Their
WNS is the global-route estimate of the first of them.

Note 6: base-ant-1 and short-ant-1 read signoff-3's databases (commit
69b27fb). base-ant-2 ran the global-route stage of commit b4c4358 on
base-cts-9 at three threads.

Note 7: these runs took the base placement of signoff-4 and ran the
clock and global-route stages of the working tree after commit b4c4358
at three threads, each in a folder of its own.

Note 8: these runs read copies of signoff-4's routed base databases and
ran the repair stage as commit 3e004ce holds it, at three threads
(base-eco-12 at one). The WNS of base-eco-11 is that of its second
repair, on the mixed parasitics, since the run was not waited for; the
same script finished in signoff-4. base-eco-12 gives the figure of a
copy made worse by hand.

Note 9: signoff-4 ran ``make signoff`` from an empty build folder with
the flow of commit 3e004ce (every stage up to the route as that commit
holds it) and the repair stage of commit 6d8a649 in the base outline.
short-eco-9 gives the slack of its routed database on the flow's
extraction, before the stage stopped, short-eco-10 that of a rerun of
the stage's first repair on a copy, at three threads, and short-eco-11
that of the stage of commit 7bc1666 on a copy, whose route stopped
(runs/signoff.rst, sections 7 and 8).

Note 10: signoff-5 ran ``make signoff`` from an empty build folder with
every stage up to the route as commit 7bc1666 holds it. Its route rows
give the slack of the repair stage's first extraction; the run had not
been judged when the table was written.

Note 11: these runs read signoff-5's routed databases (every stage up
to the route as commit 7bc1666 holds it). base-eco-15, short-eco-12 and
base-eco-17 to base-eco-20 ran copies of the repair stage from the
working tree after commit 5c57e06, at three or four threads, up to the
first repair's global route and, from base-eco-17 on, a call of the
antenna repair; base-eco-18 is the bisection of five such copies.
base-eco-16 and short-eco-13 are the repair stage of signoff-6's first
attempt at commit 5c57e06. The other rows ran the stage at six threads
in the build folder of signoff-5. Their WNS and hold are the stage's
own figures on mixed parasitics, or on its closing extraction where
the stage ended, and the DRC column gives the router's violations where
its route stopped. base-eco-pa is a copy of the repair stage at eight
threads that wrote its database before the route and ran the router's
pin access alone. base-ecoroute-1 and base-ecoroute-2 routed that
database in new sessions at four threads through the first antenna
round; the second was stopped after that round.

Note 12: short-capture-1 placed the capture registers at the SRAM
outputs from a working copy that was not committed; its WNS is that of
the clock stage, and its global-route stage stopped on overflow.
base-tree-1 corrected the clock wire capacitance in the estimate,
which was not kept. The base-tree runs ran the clock and global-route
stages outside make at four threads on a copy of signoff-5's base
placement. base-eco-27 and short-eco-18 read signoff-5's routed
databases, and short-ecoant-1 ran the antenna buffers of commit
db2d3b6 alone on short-eco-18's result.

Note 13: signoff-7 judged the final databases of base-eco-27 and
short-eco-18 (stages up to the route as commit 7bc1666 holds them,
repair stage of commit fa438df) with ``make judge`` of that commit.

Note 14: signoff-11 ran ``make signoff`` of commit 0906a0e from an
empty build folder, with the repair stage's scripts of commit 358cd0a
taken in before either repair stage began.

Note 15: signoff-12 ran ``make signoff`` from an empty build folder in
a new checkout. Every stage ran as commit 0517f61 holds it, since the
checkout was moved from commit 2cd5810 to 0517f61, before either repair
stage began, by commits that changed only the repair stage's scripts,
the pending list, the run records and the integration notes.

Note 16: release 1.1's tries ran the ECO script of commits 4e66c83 to
9d39abf on signoff-13's final databases, and signoff-14 ran the ECO of
commit 9d39abf and was judged again at commit 4b8f2ee.

Note 17: signoff-17 ran the ECO of commit 54376dd on its own release
1.0 databases, and was judged at commit af22d49, which holds the timing
models of this run.

Note 18: eco11-7 ran the ECO of commit c6acea0 on signoff-17's release
1.0 databases and was judged with its own timing models and an empty
pending list, as commit b8673d1 holds them.

Note 19: signoff-19 laid both outlines out from an empty build folder
at c2f43ee, whose stage inputs equal those of dde370c, and was judged at
cd6cb0d, which adds its views. The base outline failed the sign-off
command's clock slew at the typical corner (runs/release-1.2.rst).

Note 20: signoff-20 ran the clock repair stage of ca7fd00 on
signoff-19's repaired databases, then finish, GDS and views, and was
judged at e25a241. Both outlines passed sign-off.

Note 21: base-cts-19 and short-cts-7 ran the clock tree stage on
signoff-20's placements at six threads in a folder of their own, from a
working tree that removed a driver left without a load at once rather
than after the pass, as 6b0864b does. base-cts-19 was repeated at
6b0864b and gave the same figures. signoff-21 laid both outlines out from an empty build folder at
6b0864b and was judged at b164212, which adds its timing models and
changes no stage input. Both outlines passed sign-off. release-21 is
the ``--release`` run of signoff-21's final databases at 884af44.

Note 22: signoff-22 was a ``make signoff`` of 6a166eb from an empty
build folder on a host with 8 processors, and its figures are the
repair stage's own at the end of its last try. repeat-place stands for
the base placement built 23 times from one power-grid database at
6a166eb, 8455890, 7624700 and c6e6c79, and for eight mirroring sessions
on one legalized database, all listed in the record.

Note 23: signoff-23 was a ``make signoff`` from an empty build folder
in a clean checkout of 7624700, moved to 4f35921 before the repair
stages. The base judges ran at 4f35921 and passed. The shorter
outline's repair stage failed in its last round (DRT-0352), and its
figures are those of its first route try.

The rows base-estimates and short-estimates stand for five
analyses each, listed in their record.

Rows signoff-1 to signoff-3 are the sign-off command's judgement of the
final databases named in their records, with its own extraction at
every corner. Their area is the command's cell area, which leaves out
the taps (16,472 um2 in the base outline). The GDS rows give the flow's
own extraction.

The global-route rows give the slack after the stage's repair, except
base-groute-2, short-groute-5, base-groute-3, base-groute-6 and
base-groute-11, which were stopped before it and give the slack before
repair. The DRC column
of a detailed route gives the router's violations: base-route-5 was
stopped after its third iteration, and short-route-6 reached none in
each pass but lost its database when the diodes of its third antenna
round could not be legalised.
