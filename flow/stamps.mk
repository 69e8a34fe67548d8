# CONTENT STAMPS
# A stage is rebuilt when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date while the build folder
# keeps its databases. Each stamp holds the checksums of a stage's inputs
# (its files and the settings of its sections of the configuration) and is
# rewritten only when they change; each stage rule depends on its stamp.
# Paths are written relative to the checkout, so a build folder made in one
# clone is accepted in another.
#
#   $(WORK)/stamps/STAGE.sha: STAMP_INPUTS := files ...
#   $(WORK)/stamps/STAGE.sha: files ... FORCE

%.sha: FORCE
	@test -n "$(strip $(STAMP_INPUTS))" || { echo "stamp: $@ has no inputs"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(patsubst $(CURDIR)/%,%,$(STAMP_INPUTS)) < /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(notdir $*) changed"; fi

FORCE:
