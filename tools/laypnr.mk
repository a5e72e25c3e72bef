# layout tool, run on OpenROAD's command line and Tcl
# Four threads keep runs repeatable on the shared machine.
PNR = laypnr -threads 4 -no_init -no_splash -exit
