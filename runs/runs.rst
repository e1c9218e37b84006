Kutchel-TC layout runs
======================

Each row is one run of the layout stages, with its record beside this file.
Slacks are at the slow corner with ideal clocks until a clock tree is built.

=============  ===========  ===================  ==========  ===========  ==========  ===========  ============  ========================
Run            Cells        Stage reached        WNS (ns)    TNS (ns)     Overflow    Utilization  South band    Record
=============  ===========  ===================  ==========  ===========  ==========  ===========  ============  ========================
placement 1    295,961      detailed placement   -4.15       -2022.26     1,590       63.0%        57.5%         ``placement_1.rst``
=============  ===========  ===================  ==========  ===========  ==========  ===========  ============  ========================
