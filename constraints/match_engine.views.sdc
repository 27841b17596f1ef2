# match_engine, functional mode without the port driver, for writing timing views
set ::timing_views 1
source [file join [file dirname [info script]] match_engine.func.sdc]
