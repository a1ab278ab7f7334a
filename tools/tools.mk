SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
