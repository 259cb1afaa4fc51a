# stages follow their inputs' content, not their dates: each source file has
# a digest under build/content/ that is rewritten only when the content
# changes, and rules name the digest in place of the file; a digest made for
# the first time is dated back, so a build folder kept from an earlier
# checkout is not redone for the new dates alone

CONTENT = $(patsubst %,build/content/%.md5,$(1))

.PHONY: content-force
build/content/%.md5: content-force
	@mkdir -p $(@D)
	@if [ ! -f $@ ]; then md5sum $* > $@ && touch -d @0 $@; \
	elif ! md5sum $* | cmp -s - $@; then md5sum $* > $@; fi

# some stages name their inputs by their own stem
.SECONDEXPANSION:

# digests and stage databases are kept: as intermediate files make would
# delete them after each run and redo every stage on the next
.SECONDARY:
