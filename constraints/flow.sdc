# Constraints for placement and routing, with the mode pins left free

set constraint_mode flow

source [file join [file dirname [info script]] aln_engine.sdc]
