# The ECO rounds' apply step of revision B's top, with a detailed route that retries after DRT-1231
# (see drt_retry.tcl). Revision A's top runs eco_top_apply.tcl alone.
source flow/scripts/drt_retry.tcl
source flow/scripts/eco_top_apply.tcl
