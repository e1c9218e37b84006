Kutchel-TC layout runs
======================

Each row is one run of the layout stages, with its record beside this file.
Slacks are at the slow corner, with ideal clocks until a clock tree is built
and on extracted wires once the design is routed. Hold is the worse of the
slow and fast corners. Overflow is that of the last global route, in tracks
for the first run and in gcell edges after that.

The commit is the one whose checkout made the run's layout: check it out and
``make flow`` (``make eco`` for the ECO runs, ``make eco-metal`` for
metal 4, and ``make eco`` again for the metal-only runs from metal 5b on)
rebuilds it. Metal 5a was made with working-copy scripts between commits
bf37d7e and 3ce07ca. Spares 1 and 2 and metal 1 to
3 were made with working-copy scripts between the commits named, each of
which holds the scripts of the last run of its kind, and metal 1 to 3 ran
with ``ECO_METAL_ONLY=1`` in ``build/eco``. Closure 1 and 2
were steps of the change that commit 7b51ace holds whole, made in the working
copy of commit 510b106, so no commit rebuilds them. The RTL repairs of commits
1ff1d71 and be4bf5c changed the base netlist, and from commit dd029ab on the
base layout is that of run ``repair 3a``. Repair 2 and 3b were made with
working copies of commit 7f13f38, and repair 1b ECO with a working copy of
the same commit. The ECO layout of commit
86d59c8 was rebuilt at commit 923633a and came out the same. From commit
33b35db on the floorplan holds the frozen outline; outlines 2, 3, 5 and 6 and
the ECO runs b and d to h on outlines 1 and 4 were made with working copies
between commits 33b35db and f186b04, and from commit 0504058 on the base
layout is that of run ``outline 4``. The RTL mend of commit 031c390 changed
the base netlist, and from it on the base layout is that of run ``abort 1``.
The RTL mend of commit 62ce9ea changed it again, and from commit 266ac10 on
the base layout is that of run ``admit 3``.

===============  ========  ===========  ===================  ==========  ===========  ==========  ==========  ==========  ==============  ============  ========================
Run              Commit    Cells        Stage reached        WNS (ns)    TNS (ns)     Hold (ns)   Overflow    Router      Cell area       Utilization   Record
                                                                                                              violations  (um2)
===============  ========  ===========  ===================  ==========  ===========  ==========  ==========  ==========  ==============  ============  ========================
placement 1      e84c835   295,961      detailed placement   -4.15       -2022.26                 1,590                                   63.0%         ``placement_1.rst``
route 1          4eb7af0   173,899      final, GDS, views    +0.14       0.00         +0.11       6           0           5,522,188       67%           ``route_1.rst``
signoff 1        4eb7af0   173,889      full sign-off        -0.061      -0.10        +0.111      0           0           5,522,180       67%           ``signoff_1.rst``
signoff 2        a7c331c   175,840      stopped, no memory   -0.079      -0.08                                                                          ``signoff_2.rst``
freeze 1         82169ee   176,629      final, GDS, views    -0.06       -0.27        +0.10       1           0           5,578,695       67%           ``freeze_1.rst``
signoff 3        82169ee   176,629      full sign-off        -0.244      -3.83        +0.118      0           0           5,578,695       67%           ``signoff_3.rst``
closure 1        none      176,629      final, GDS           -0.322      -0.66        +0.106      0           0                                         ``closure_1.rst``
closure 2        none      176,629      final, GDS           +0.140      0.00         +0.106      0           0                                         ``closure_1.rst``
closure 3        7b51ace   176,629      final, GDS, views    +0.16       0.00         +0.116      0           0           5,645,355       68%           ``closure_1.rst``
signoff 4        7b51ace   176,619      stopped, no memory   +0.177                   +0.118                                                            ``signoff_4.rst``
signoff 5        7b51ace   176,619      full sign-off        +0.177      0.00         +0.118      0           0           5,645,355       68%           ``signoff_5.rst``
eco 1            f3ed2e6   176,697      ECO mapped, routed   -4.000      -410.56      +0.116      12          0                                         ``eco_1.rst``
eco 2            86d59c8   176,595      ECO, repair round    +0.034      0.00         +0.104      21          0                                         ``eco_2.rst``
eco signoff 1    86d59c8   176,595      stopped, no memory   +0.175                   +0.118                                                            ``eco_2.rst``
eco signoff 2    923633a   176,585      full sign-off        +0.175      0.00         +0.118      0           0           5,646,525       68%           ``eco_3.rst``
release 1        2f1719c   176,619      release sign-off     +0.177      0.00         +0.118      0           0           5,645,355       68%           ``release_1.rst``
release 1 ECO    2f1719c   176,585      ECO, GDS, views      +0.034      0.00         +0.104      21          0                                         ``release_1.rst``
release 1 ECO    88f050a   176,585      release sign-off     +0.175      0.00         +0.118      0           0           5,646,525       68%           ``release_1.rst``
spares 1         8291655   176,619      final, GDS, views    +0.088      0.00         +0.111      0           0                                         ``spares_1.rst``
spares 2         8c14780   176,619      final, GDS, views    +0.068      0.00         +0.107      0           0                                         ``spares_1.rst``
metal 1          a4198ee   176,619      ECO, repair round    -2.115      -52.06       +0.111      22          0                                         ``metal_1.rst``
metal 2          a4198ee   176,619      ECO, repair round    -1.288      -49.57       +0.111      40          0                                         ``metal_1.rst``
metal 3          a4198ee   176,619      ECO, repair round    -2.396      -46.69       +0.107      25          0                                         ``metal_1.rst``
spares 3         a63eeca   176,619      final, GDS, views    +0.085      0.00         +0.113      0           0           5,683,404       69%           ``spares_1.rst``
metal 4          5bddaec   176,619      ECO, two repairs     -0.535      -6.01        +0.113      25          0                                         ``metal_1.rst``
eco 4            5bddaec   176,585      ECO, GDS, views      +0.030      0.00         +0.113      25          0                                         ``eco_4.rst``
signoff 6        a63eeca   176,619      full sign-off        +0.121      0.00         +0.113      0           0           5,685,248       69%           ``signoff_6.rst``
eco signoff 3    5bddaec   176,585      full sign-off        +0.119      0.00         +0.113      0           0           5,686,487       69%           ``eco_5.rst``
release 2        6161ffc   176,619      release sign-off     +0.121      0.00         +0.113      0           0           5,685,248       69%           ``release_2.rst``
release 2 ECO    6161ffc   176,585      release sign-off     +0.119      0.00         +0.113      0           0           5,686,487       69%           ``release_2.rst``
metal 5a         none      176,619      ECO, GDS, views      -1.044      -1.35        +0.113      0           0                                         ``metal_2.rst``
metal 5b         3ce07ca   176,619      ECO, GDS, views      +0.014      0.00         +0.113      0           0                                         ``metal_2.rst``
metal 5c         add2ada   176,619      ECO, GDS, views      +0.085      0.00         +0.113      0           0                                         ``metal_2.rst``
eco signoff 4    601637d   176,619      full sign-off        +0.121      0.00         +0.113      0           0           5,685,248       69%           ``eco_6.rst``
eco signoff 5    d85a772   176,619      full sign-off        +0.121      0.00         +0.113      0           0           5,685,248       69%           ``eco_6.rst``
release 3        83c78fd   176,619      release sign-off     +0.121      0.00         +0.113      0           0           5,685,248       69%           ``release_3.rst``
release 3 ECO    83c78fd   176,619      release sign-off     +0.121      0.00         +0.113      0           0           5,685,248       69%           ``release_3.rst``
repair 1         be4bf5c   n/a          final, GDS, views    +0.066      0.00         +0.112      0           0                                         ``repair_1.rst``
repair 1 ECO     be4bf5c   n/a          ECO, GDS, views      -0.321      -0.32        +0.112      0           0                                         ``repair_1.rst``
repair 1b ECO    none      n/a          ECO, GDS, views      -2.192      -120.49      +0.112      0           0                                         ``repair_1.rst``
repair 2         none      n/a          final, GDS, views    +0.049      0.00         +0.112      0           0                                         ``repair_1.rst``
repair 3a        dd029ab   n/a          final, GDS, views    +0.102      0.00         +0.111      0           0           5,742,024       69%           ``repair_1.rst``
repair 3a ECO    dd029ab   n/a          ECO, GDS, views      +0.049      0.00         +0.111      0           0                                         ``repair_1.rst``
repair 3b        none      n/a          final, GDS, views    -0.000      -0.00        +0.111      0           0                                         ``repair_1.rst``
repair 3b ECO    none      n/a          ECO, GDS, views      -0.673      -9.68        +0.111      0           0                                         ``repair_1.rst``
repair 4         73e9512   n/a          ECO, GDS, views      +0.040      0.00         +0.111      0           0                                         ``repair_1.rst``
signoff 7        9cdf9b1   177,773      full sign-off        +0.134      0.00         +0.112      0           0           5,742,024       69%           ``signoff_7.rst``
eco signoff 6    9cdf9b1   177,455      full sign-off        +0.134      0.00         +0.112      0           0           5,742,024       69%           ``signoff_7.rst``
outline 1        33b35db   177,773      final, GDS, views    +0.022      0.00         +0.115      0           0                                         ``outline_1.rst``
outline 1 ECO    33b35db   n/a          ECO, GDS, views      -1.129      -34.13       +0.115      0           0                                         ``outline_1.rst``
outline 1 ECO b  none      n/a          ECO, two repairs     -3.278      -375.01      +0.115      13          0                                         ``outline_1.rst``
outline 1 ECO c  5949f86   n/a          ECO, two repairs     -0.839      -0.94        +0.115      13          0                                         ``outline_1.rst``
outline 2        none      177,773      final                -0.009      -0.01        +0.115      0           0                                         ``outline_1.rst``
outline 2 ECO    none      n/a          ECO, two repairs     -0.009      -0.01        +0.115      148         0                                         ``outline_1.rst``
outline 3        none      177,773      final                -0.168      -5.59        +0.115      0           0                                         ``outline_1.rst``
outline 3 ECO    none      n/a          ECO, two repairs     -0.170      -5.80        +0.115      12          0                                         ``outline_1.rst``
outline 4        0504058   177,773      final, GDS, views    +0.020      0.00         +0.115      0           0           5,689,982       69%           ``outline_1.rst``
outline 4 ECO    0504058   n/a          ECO, two repairs     -0.234      -1.06        +0.115      11          0                                         ``outline_1.rst``
outline 5        none      177,773      final                +0.006      0.00         +0.115      0           0                                         ``outline_1.rst``
outline 5 ECO    none      n/a          ECO, two repairs     -0.199      -0.32        +0.115      19          0                                         ``outline_1.rst``
outline 6        none      177,773      final                +0.019      0.00         +0.115      0           0                                         ``outline_1.rst``
outline 6 ECO    none      n/a          ECO, two repairs     -0.163      -0.21        +0.115      8           0                                         ``outline_1.rst``
outline 4 ECO d  none      n/a          ECO, two repairs     -0.129      -0.22        +0.115      11          0                                         ``outline_1.rst``
outline 4 ECO e  none      n/a          ECO, two repairs     -0.047      -0.14        +0.115      11          0                                         ``outline_1.rst``
outline 4 ECO f  none      n/a          ECO, two repairs     -0.092      -0.31        +0.115      11          0                                         ``outline_1.rst``
outline 4 ECO g  none      n/a          ECO, two repairs     -0.023      -0.02        +0.115      11          0                                         ``outline_1.rst``
outline 4 ECO h  none      n/a          ECO, two repairs     -0.023      -0.02        +0.115      11          0                                         ``outline_1.rst``
outline 4 ECO i  f186b04   n/a          ECO, GDS, views      +0.020      0.00         +0.115      0           0                                         ``outline_1.rst``
signoff 8        57146b4   177,773      release sign-off     +0.150      0.00         +0.115      0           0           5,689,982       69%           ``signoff_8.rst``
eco signoff 7    57146b4   177,455      full sign-off        +0.150      0.00         +0.115      0           0           5,689,982       69%           ``signoff_8.rst``
outline 4 ECO j  36a3b0c   n/a          ECO, GDS, views      +0.020      0.00         +0.115      0           0                                         ``outline_1.rst``
signoff 9        36a3b0c   177,773      release sign-off     +0.150      0.00         +0.115      0           0           5,689,982       69%           ``signoff_8.rst``
abort 1          031c390   177,337      final, GDS, views    +0.134      0.00         +0.099      0           0                                         ``abort_1.rst``
abort 1 ECO      2c84c17   n/a          ECO, two repairs     -0.636      -4.31        +0.099      76          0                                         ``abort_1.rst``
abort 1 ECO b    316f62b   n/a          ECO, GDS, views      +0.134      0.00         +0.099      0           0                                         ``abort_1.rst``
signoff 10       031c390   177,327      full sign-off        +0.209      0.00         +0.109      0           0           5,658,186       68%           ``signoff_10.rst``
eco signoff 8    316f62b   178,103      stopped, pending                                                                                                ``signoff_10.rst``
eco signoff 9    316f62b   178,103      full sign-off        +0.209      0.00         +0.109      0           0           5,658,186       68%           ``signoff_10.rst``
signoff 11       b64a1be   177,327      release sign-off     +0.209      0.00         +0.109      0           0           5,658,186       68%           ``signoff_10.rst``
admit 1          0c932ce   176,588      final, GDS, views    -0.073      -0.16        +0.112      0           0                                         ``admit_1.rst``
admit 2          e4549cb   176,588      final, GDS, views    +0.093      0.00         +0.115      0           0                                         ``admit_1.rst``
admit 2 ECO      e4549cb   n/a          ECO, GDS, views      +0.096      0.00         +0.114      0           0                                         ``admit_1.rst``
signoff 12       e4549cb   176,588      failed electrical    +0.178      0.00         +0.117      0           0                                         ``signoff_12.rst``
admit 3          266ac10   176,588      final, GDS, views    +0.093      0.00         +0.115      0           0                                         ``admit_1.rst``
admit 3 ECO      266ac10   n/a          ECO, GDS, views      +0.095      0.00         +0.115      0           0                                         ``admit_1.rst``
signoff 13       266ac10   176,578      full sign-off        +0.178      0.00         +0.117      0           0           5,677,268       69%           ``signoff_12.rst``
eco signoff 10   266ac10   177,498      stopped, memory                                                                                                 ``signoff_12.rst``
eco signoff 11   266ac10   177,498      stopped, no memory                                                                                              ``signoff_12.rst``
eco signoff 12   266ac10   177,498      full sign-off        +0.178      0.00         +0.117      0           0           5,677,268       69%           ``signoff_12.rst``
===============  ========  ===========  ===================  ==========  ===========  ==========  ==========  ==========  ==============  ============  ========================

The hand-off views of both revisions, written from the layouts of sign-off 5 and eco 2 and read back
by the view check, are recorded in ``handoff_1.rst``, and the views with TopMetal1 closed in
``handoff_2.rst``. Release 1.1's hand-off sets, written at commit d860dd6 from the layouts of
signoff 6 and eco signoff 3, passed the view check (``doc/release.rst``).
