# One mode's constraints of a routed level, written out as the timer read them

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)

# The mode files source the shared constraints from the project's root and
# the sign-off procedure that places port delays at the mean clock arrival, so
# only the written copy stands alone.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
