# ---------------------------------------------------------------
# picture.mk : README layout picture
# ---------------------------------------------------------------

.PHONY: picture

PICTURE_DB  ?= $(BUILD)/final.odb
PICTURE_PNG ?= doc/images/usfd_layout.png
PYTHON_EXE  ?= python3

# The database is not made here, so a missing one fails instead of
# starting the flow.
picture:
	@mkdir -p $(BUILD)/picture
	USFD_DB=$(PICTURE_DB) USFD_BOXES=$(BUILD)/picture/boxes.txt \
		openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/boxes.txt $(PICTURE_PNG)
