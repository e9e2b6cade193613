# Layout pictures of the final databases

.PHONY: pictures

PICTURES := build/pictures
PICTURE_OPENROAD := openroad -threads 2 -no_splash -exit

pictures: $(foreach level,cfr_tile cfr_top,$(PICTURES)/$(level)_instances.png $(PICTURES)/$(level)_routing.png)

# shapes of each level
$(PICTURES)/cfr_tile.tsv: $(TILE)/6_final.odb
$(PICTURES)/cfr_top.tsv: $(TOP)/6_final.odb

$(PICTURES)/%.tsv: flow/picture_layout.tcl
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(filter %.odb,$^) PICTURE_TSV=$@ timeout 1800 $(PICTURE_OPENROAD) flow/picture_layout.tcl 2>&1 | tee $(PICTURES)/$*_shapes.log

# both pictures of a level
$(PICTURES)/%_instances.png $(PICTURES)/%_routing.png: $(PICTURES)/%.tsv flow/picture_layout.py
	timeout 1800 $(PYTHON_EXE) flow/picture_layout.py $< $* $(PICTURES) 2>&1 | tee $(PICTURES)/$*_picture.log
