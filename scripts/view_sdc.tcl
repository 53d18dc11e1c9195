# The port delays count from the register nearest the mean clock arrival,
# which sign-off finds at each corner on its own. Each file is written in a
# session of one corner with its parasitics, so write_sdc names the register
# that sign-off takes at that corner.
source scripts/view_session.tcl
read_constraints constraints/ccp_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_FILE)
