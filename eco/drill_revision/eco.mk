# Revision drill: the ID register's revision byte from 0x01 to 0x02 on the routed
# top, on metal and via layers only. A build variant that is never released.
drill_revision_LEVEL := lre_top
drill_revision_KIND := metal
drill_revision_PATCH := eco/drill_revision/revision.patch
drill_revision_SCRIPT := eco/drill_revision/revision.tcl
drill_revision_SIGNOFF := signoff/lre_top_drill.toml
