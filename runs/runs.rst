=================
rndv_engine runs
=================

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached
and its figures in functional mode. WNS and TNS are setup at SS, and hold is
the worst of SS and FF from the clock tree on (SS alone before). Cells are
those of the synthesized netlist. The core area is in um2, the utilization
is the starting figure and the placed one (cells, taps and macros over the
core, no fill), and the cell area (um2) is sign-off's figure for the final
layout. A figure that no record gives is n/a. Each record gives the cause and
the fix that followed.
`Releases 1.0 to 1.7 <releases.rst>`_ lists each release and its commit.

===  ===========================  ================  ========  ========  =========  ========  ===  ======  ==========  ===========  =========  ===================
Run  Record                       Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Core (um2)  Util. (%)    Cell area  Commit
===  ===========================  ================  ========  ========  =========  ========  ===  ======  ==========  ===========  =========  ===================
01   `01_first_synthesis.rst`_    synthesis         n/a       n/a       n/a        n/a       n/a  71,874  n/a         n/a          9,918      82bd3a3
02   `02_first_placement.rst`_    detail placement  -23.4     -30.5     +6.3       n/a       n/a  71,874  36,524      53.0 / 58.7  n/a        82bd3a3
03   `03_ci_placement.rst`_       global placement  -203.7    -12,236   +9.8       n/a       n/a  72,052  n/a         n/a          n/a        0af8734
04   `04_placed_closure.rst`_     detail placement  +44.2     0         +12.8      n/a       n/a  72,227  36,605      53.0 / n/a   n/a        de41165
05   `05_clock_tree.rst`_         clock tree        +24.3     0         +4.8       n/a       n/a  72,227  36,605      53.0 / n/a   n/a        tree before 0583370
06   `06_first_signoff.rst`_      sign-off          -3.1      n/a       +4.4       0         0    72,227  36,605      53.0 / n/a   n/a        tree before 0583370
07   `07_second_signoff.rst`_     sign-off          +85.3     0         +7.5       0         0    72,227  36,605      53.0 / 59.5  n/a        tree before 0583370
08   `08_signoff_pass.rst`_       sign-off          +53.2     0         +8.9       0         0    72,227  36,605      53.0 / 59.6  12,222     0583370
09   `09_make_signoff.rst`_       sign-off          +53.2     0         +8.9       0         0    72,227  36,605      53.0 / 59.6  12,222     d392dbb
10   `10_post_route_eco.rst`_     post-route ECO    +52.9     0         +15.5      0         0    72,227  36,605      53.0 / 60.0  12,357     d392dbb + ECO
11   `11_closure_signoff.rst`_    sign-off          +34.1     0         +15.8      0         0    71,752  36,605      52.9 / 60.0  12,377     0e72728
12   `12_release.rst`_            sign-off          +34.1     0         +15.8      0         0    71,752  36,605      52.9 / 60.0  12,377     58ad62d
13   `13_reply_loss.rst`_         testbench         n/a       n/a       n/a        n/a       n/a  n/a     n/a         n/a          n/a        f7de496
14   `14_functional_eco.rst`_     ECO sign-off      +26.1     0         +16.4      0         0    72,942  36,605      53.2 / 60.6  12,605     97c2cfa
15   `15_release_1_1.rst`_        sign-off, both    +26.1     0         +16.4      0         0    72,942  36,605      53.2 / 60.6  12,605     55adbe4
16   `16_power_profile.rst`_      power profile     n/a       n/a       n/a        n/a       n/a  72,942  36,605      n/a          12,605     run 15's release 1.1
17   `17_release_1_2.rst`_        sign-off          +58.2     0         +14.9      0         0    69,975  36,605      52.5 / 60.7  12,613     9743d63
18   `18_power_profile_1_2.rst`_  power profile     n/a       n/a       n/a        n/a       n/a  69,975  36,605      n/a          12,613     run 17's release 1.2
19   `19_gates_and_rates.rst`_    RTL checks        n/a       n/a       n/a        n/a       n/a  69,975  n/a         n/a          n/a        49723d9
20   `20_iterator_fold.rst`_      sign-off          +48.0     0         +14.6      0         0    70,361  36,605      52.6 / 60.4  12,506     2dd686f
21   `21_resumed_end_eco.rst`_    ECO sign-off      +48.0     0         +14.6      0         0    70,444  36,605      52.6 / 60.4  12,508     e9827ee
22   `22_speed_grades.rst`_       sign-off, 1.0     +48.6     0         +16.0      0         0    70,444  36,605      52.6 / 61.1  12,779     1dd4232
22   `22_speed_grades.rst`_       sign-off, 1.1     +29.7     0         +16.2      0         0    70,363  36,605      52.6 / 61.1  12,780     1dd4232
23   `23_interface_eco.rst`_      spare ECO, 1.0    -272.4    -4,880    +16.5      0         0    70,081  36,605      52.6 / 61.1  n/a        09bba3b
23   `23_interface_eco.rst`_      ECO sign-off 1.0  +48.6     0         +15.7      0         0    70,081  36,605      52.6 / 61.2  12,813     09bba3b
23   `23_interface_eco.rst`_      ECO sign-off 1.1  +25.0     0         +16.2      0         0    70,060  36,605      52.6 / 61.2  12,809     09bba3b
24   `24_release_1_6.rst`_        sign-off, 1.0     +32.3     0         +13.9      0         0    70,081  36,605      52.6 / 60.9  12,710     ae98f1a
24   `24_release_1_6.rst`_        sign-off, 1.1     +36.7     0         +13.0      0         0    70,060  36,605      52.6 / 61.1  12,758     ae98f1a
24   `24_release_1_6.rst`_        compact sign-off  +78.2     0         +15.3      0         0    70,081  30,951      62.2 / 72.6  12,877     ae98f1a
25   `25_release_1_7.rst`_        sign-off, 1.0     +45.5     0         +14.0      0         0    70,295  36,605      52.7 / 61.4  12,899     060ed9f
25   `25_release_1_7.rst`_        sign-off, 1.1     +33.0     0         +16.1      0         0    70,557  36,605      52.7 / 61.1  12,757     060ed9f
25   `25_release_1_7.rst`_        compact sign-off  +36.5     0         +11.7      0         0    70,295  30,951      62.3 / 72.6  12,880     060ed9f
26   `26_release_1_8.rst`_        trial route, 1.1  +23.3     0         +15.1      n/a       n/a  70,211  36,605      n/a          n/a        d05c67d + trial
26   `26_release_1_8.rst`_        sign-off, 1.0     +36.2     0         +14.6      0         0    70,027  36,605      52.6 / 61.1  12,759     13f2f49
26   `26_release_1_8.rst`_        sign-off, 1.1     +38.6     0         +13.2      0         0    70,211  36,605      52.6 / 61.0  12,745     3c1e8ab
26   `26_release_1_8.rst`_        compact sign-off  +36.7     0         +16.3      0         0    70,027  30,951      62.2 / 72.0  12,717     13f2f49
===  ===========================  ================  ========  ========  =========  ========  ===  ======  ==========  ===========  =========  ===================

.. _01_first_synthesis.rst: 01_first_synthesis.rst
.. _02_first_placement.rst: 02_first_placement.rst
.. _03_ci_placement.rst: 03_ci_placement.rst
.. _04_placed_closure.rst: 04_placed_closure.rst
.. _05_clock_tree.rst: 05_clock_tree.rst
.. _06_first_signoff.rst: 06_first_signoff.rst
.. _07_second_signoff.rst: 07_second_signoff.rst
.. _08_signoff_pass.rst: 08_signoff_pass.rst
.. _09_make_signoff.rst: 09_make_signoff.rst
.. _10_post_route_eco.rst: 10_post_route_eco.rst
.. _11_closure_signoff.rst: 11_closure_signoff.rst
.. _12_release.rst: 12_release.rst
.. _13_reply_loss.rst: 13_reply_loss.rst
.. _14_functional_eco.rst: 14_functional_eco.rst
.. _15_release_1_1.rst: 15_release_1_1.rst
.. _16_power_profile.rst: 16_power_profile.rst
.. _17_release_1_2.rst: 17_release_1_2.rst
.. _18_power_profile_1_2.rst: 18_power_profile_1_2.rst
.. _19_gates_and_rates.rst: 19_gates_and_rates.rst
.. _20_iterator_fold.rst: 20_iterator_fold.rst
.. _21_resumed_end_eco.rst: 21_resumed_end_eco.rst
.. _22_speed_grades.rst: 22_speed_grades.rst
.. _23_interface_eco.rst: 23_interface_eco.rst
.. _24_release_1_6.rst: 24_release_1_6.rst
.. _25_release_1_7.rst: 25_release_1_7.rst
.. _26_release_1_8.rst: 26_release_1_8.rst
