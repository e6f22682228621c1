# Command lines of the layout flow: place and route, and the open tools that draw its picture and merge its GDS

PNR_OPTIONS_FILE := tools/pnr_options.tcl
PNR_RUN := PNR_OPTIONS=$(PNR_OPTIONS_FILE) timeout 3600 $(PNR) -exit
PICTURE_RUN := QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit
PICTURE_SHRINK := magick
GDS_RUN := timeout 900 klayout -zz
