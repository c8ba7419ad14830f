# Tool commands and their options stand in tools/.
include tools/tools.mk

.PHONY: all bench flow ci signoff clean

all: flow

clean:
	rm -rf build/*
