# layout pictures for the README, scaled from the stage images

$(REPORTS)/final.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	$(call run,image,6_image.log,QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_NAME=final $(OPENROAD) -gui flow/image.tcl)

.PHONY: doc-image
doc-image: $(REPORTS)/final.png
	convert $(REPORTS)/final_grid.png -resize 1000x -colors 64 doc/images/final.png
