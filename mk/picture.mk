# layout picture for the README: cells, macros by unit and the M8 and M9 grid at 1200 pixels

$(REPORTS)/final.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	$(call run,image,6_image.log,QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=final $(OPENROAD) -gui flow/image.tcl)

DOC_IMAGE ?= doc/images/final.png

.PHONY: doc-image
doc-image: $(REPORTS)/final.png
	convert $(REPORTS)/final.png -colors 128 $(DOC_IMAGE)
