Runs
====

One row a run that decided something. WNS is setup at ss 1.60 V 100 C, hold at ff 1.95 V -40 C, both in
ns; area is the cell area over the core. Records of each run stand beside this file.

==========  ========  ==========  ========  ======  ======  ========  =====  ============  =================================
run         level     stage       WNS       TNS     hold    overflow  DRC    area          record
==========  ========  ==========  ========  ======  ======  ========  =====  ============  =================================
6002ff6     zrf_quad  sign-off    +0.720    0       +0.113  0         0      69.7%         2026-12-25-quad-signoff.rst
==========  ========  ==========  ========  ======  ======  ========  =====  ============  =================================
