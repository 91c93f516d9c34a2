# 32 KB DERIVATIVE
# The released RTL and layouts stay as they are. The derivative's RTL, model
# and test changes are derivative/cache_32kb.patch, applied after the
# minimum-level and idle-status patches to a copy under
# build/derivative/32kb. The copy's rtl/ holds tex_sram_256x128.v in place of
# tex_sram_256x64.v, so the derivative is synthesized from the copy's own
# files (tools/tools.mk), and that synthesis is the equivalence reference.
# The level is signed off from the copy's root, whose build folder is this
# one.
CACHE32_PATCH := derivative/cache_32kb.patch
CACHE32_SOURCE := build/derivative/32kb/source
CACHE32_SOURCE_STAMP := $(CACHE32_SOURCE)/.patched
CACHE32_RTL_SUM := build/derivative/32kb/rtl.sha256

.PHONY: cache32-source

# PATCHED COPY
# Every file but the build folder, then the three patches in order. The
# constraints are the copy's too, since the sign-off reads them there.
cache32-source: $(CACHE32_SOURCE_STAMP)

$(CACHE32_SOURCE_STAMP): $(ECO_PATCH) $(IDLE_PATCH) $(CACHE32_PATCH) $(RTL_FILES) \
  $(shell git ls-files model tests tb doc signoff constraints design*.json 2>/dev/null)
	rm -rf $(CACHE32_SOURCE)
	mkdir -p $(CACHE32_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(CACHE32_SOURCE)
	cd $(CACHE32_SOURCE) && for patch in $(ECO_PATCH) $(IDLE_PATCH) $(CACHE32_PATCH); do \
	  patch -p1 --forward --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch || exit 1; done
	ln -s $(CURDIR)/build $(CACHE32_SOURCE)/build
	cd $(CACHE32_SOURCE) && sha256sum rtl/*.v > $(CURDIR)/$(CACHE32_RTL_SUM).new
	cmp -s $(CACHE32_RTL_SUM).new $(CACHE32_RTL_SUM) && rm $(CACHE32_RTL_SUM).new || mv $(CACHE32_RTL_SUM).new $(CACHE32_RTL_SUM)
	touch $@

# Synthesis follows the patched RTL's content and file list, not the
# copy's date.
$(CACHE32_RTL_SUM): $(CACHE32_SOURCE_STAMP)
	@:

