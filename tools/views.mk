# Views of the routed block: the layout tool's command line
# The views are written beside other work on the machine, so they keep to four threads.
VIEWS_THREADS = 4
VIEWS_CMD = $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS)
