# The flow leaves scan_en free, so that repair also sees the shift paths and
# the registers behind the clock gates stay timed.
set ::scan_en_free 1

source $::env(CLUSTER_SDC)

# scan enable setup
# In func, sign-off holds scan_en at 0, and in shift it has the 10 ns period.
# Left free here only for hold repair, its tree of 10,000 SE pins would be
# sized for one core period, so its setup is left to the shift mode.
set_false_path -setup -from [get_ports scan_en]
