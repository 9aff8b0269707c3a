# Layout tool of the project's checks that read a final database, which plain OpenROAD cannot
CHECK_LAYOUT ?= /usr/local/bin/laypnr
