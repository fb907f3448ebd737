============
awg: runs
============

The table lists the layout runs of the block, newest last. Slack is the worst
at the slow corner with 5 % OCV and 0.26 ns setup uncertainty, with ideal
clocks before the clock tree. Overflow and DRC counts need a global and a
detailed route, which no run has reached yet. Records of the runs that
decided something are beside this file.

===  =====  ===============================  =========  ========  ========  =========  ========  ===  ======
Run  MODES  Change                           Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Record
===  =====  ===============================  =========  ========  ========  =========  ========  ===  ======
1    6      draft RTL, plain placement       placement  -2.540    -43.5                n/a       n/a  r01
2    6      timing-driven placement          placement  +0.72                          n/a       n/a  r01
3    6      full RTL                         placement  +0.477    0.000     -0.414     n/a       n/a  r01
4    6      1.0 ns margin on compound adds   placement  +1.067    0.000     -0.396     n/a       n/a  r01
5    7      u_cal3 above u_cal1 (seed 1)     placement  -0.744                         n/a       n/a  r02
6    7      u_cal3 at the east edge, 1.5 ns  placement  +0.789    0.000     -0.339     n/a       n/a  r02
===  =====  ===============================  =========  ========  ========  =========  ========  ===  ======

The placed area of run 6 is 27,483 standard cells and seven macros in a core
of 1,869.12 x 1,160.46 um, at 55.0 % utilization.
