# stages follow their inputs' content, not their dates: mk/content.sh keeps
# a digest of each source file under build/content/, rewritten only when the
# content changes, before any rule is read, and rules name the digest in
# place of the file
CONTENT_UPDATE := $(shell sh mk/content.sh && echo ok)
ifneq ($(CONTENT_UPDATE),ok)
$(error mk/content.sh could not write the digests under build/content)
endif

CONTENT = $(patsubst %,build/content/%.md5,$(1))

# some stages name their inputs by their own stem
.SECONDEXPANSION:

# stage databases are kept: as intermediate files make would delete them
# after each run and redo every stage on the next
.SECONDARY:
