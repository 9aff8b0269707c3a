# Timer of the flat timing sessions: laypnr, which runs the script's OpenSTA commands
FLAT_THREADS ?= 4
FLAT_TIMER ?= /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(FLAT_THREADS)
