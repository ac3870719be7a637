# Hassan-RPB: every result is built from the committed sources into build/

.DEFAULT_GOAL := place-partition

include tools/flow.mk
-include $(filter-out tools/flow.mk,$(wildcard tools/*.mk))
-include model/model.mk
-include $(wildcard mk/*.mk)

.PHONY: clean-flow images images-top images-final

clean-flow:
	rm -rf $(PARTITION_DIR) $(TOP_DIR)

# layout pictures for the documents
IMAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen

images: $(PARTITION_DIR)/place.odb $(PARTITION_DIR)/reports/crossings.csv
	@mkdir -p doc/images
	$(IMAGE_ENV) IMAGE_DEF=$(PARTITION_DIR)/place.def IMAGE_PNG=doc/images/partition_placement.png IMAGE_WIDTH=1500 \
	  openroad -no_init -exit flow/images.tcl > $(PARTITION_DIR)/images.log 2>&1
	$(IMAGE_ENV) IMAGE_DEF=$(PARTITION_DIR)/place.def IMAGE_PNG=doc/images/partition_small.png IMAGE_WIDTH=480 \
	  openroad -no_init -exit flow/images.tcl >> $(PARTITION_DIR)/images.log 2>&1
	cp $(PARTITION_DIR)/congestion.png doc/images/partition_congestion.png

images-top: $(TOP_DIR)/place.odb
	@mkdir -p doc/images
	$(IMAGE_ENV) IMAGE_DEF=$(TOP_DIR)/place.def IMAGE_PNG=doc/images/top_placement.png IMAGE_WIDTH=700 \
	  PARTITION_ABSTRACT=$(PARTITION_DIR)/abstract openroad -no_init -exit flow/images.tcl > $(TOP_DIR)/images.log 2>&1

# pictures of the routed levels
images-final: $(PARTITION_DIR)/final.def $(TOP_DIR)/final.def
	@mkdir -p doc/images
	$(IMAGE_ENV) IMAGE_HIDDEN_LAYERS='M5 M6' IMAGE_DEF=$(PARTITION_DIR)/final.def IMAGE_PNG=doc/images/partition_routed.png IMAGE_WIDTH=1500 \
	  openroad -no_init -exit flow/images.tcl > $(PARTITION_DIR)/images_final.log 2>&1
	$(IMAGE_ENV) IMAGE_HIDDEN_LAYERS='M5 M6' IMAGE_DEF=$(PARTITION_DIR)/final.def IMAGE_PNG=doc/images/partition_small.png IMAGE_WIDTH=480 \
	  openroad -no_init -exit flow/images.tcl >> $(PARTITION_DIR)/images_final.log 2>&1
	$(IMAGE_ENV) IMAGE_HIDDEN_LAYERS='M8 M9' IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=doc/images/top_routed.png IMAGE_WIDTH=700 \
	  PARTITION_ABSTRACT=$(PARTITION_VIEWS) openroad -no_init -exit flow/images.tcl > $(TOP_DIR)/images_final.log 2>&1
