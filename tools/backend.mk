# Command lines of the layout tool for the back end of a level

# One stage script with its own thread count, its log beside its database
# $(call pnr_threads_command,SCRIPT,LOG,THREADS)
pnr_threads_command = $(PNR_EXE) -no_init -no_splash -threads $(3) -exit -log $(2) $(1)
