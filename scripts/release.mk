# releases, each rebuilt from its own commit in a work tree of a clean clone of this repository,
# with the DEF checksum of its release run
RELEASE ?= 1.1
RELEASE_COMMIT_1.0 = b6cb919e7dc82bee9dbb03811c98ac57ef245cad
RELEASE_DEF_MD5_1.0 = d7ab9f3cf2afab652e5ac5577c28ec47
RELEASE_COMMIT_1.1 = 05af5062c4fa2f70cef6b7b85e6771d3bf755cb7
RELEASE_DEF_MD5_1.1 = 41694e02b4531212ba51b2844b7aede8
RELEASE_COMMIT_1.2 = 59d9f6d7e72b597d85158555829e254efef6d107
RELEASE_DEF_MD5_1.2 = d83a4ebc09c5ac1929280974a2c833bb
RELEASE_COMMIT_1.3 = 0721713724b2e0c42b7039cb01a66e14ab72f1dc
RELEASE_DEF_MD5_1.3 = 5350a35bb81e86fea1a3d87b54df63bc
RELEASE_COMMIT_1.4 = ad4be284823348263b70502110c460897a9d24cc
RELEASE_DEF_MD5_1.4 = 3f81a70c3f0bba96c7f950e689a52786
RELEASE_COMMIT_2.0 = ccca15b05ce44b540babc59f8dd7a80bfbbe3419
RELEASE_DEF_MD5_2.0 = adf8600697adaa702e83014c3aef1a6d
RELEASE_COMMIT_2.1 = 8bc88e4658cb3d9b758d6b68853a4bdac6d8e464
RELEASE_DEF_MD5_2.1 = 230a47a8a99d06edb432de1f9d85d163
RELEASE_COMMIT_2.2 = df86d664c89d26290898064eba07ec6544999d75
RELEASE_DEF_MD5_2.2 = 868064873ca55b9450d1d9ebe45216d0
RELEASE_COMMIT_2.3 = cb32bc005a7fb37719ef23945bd5cf6ec00930cf
RELEASE_DEF_MD5_2.3 = 8ce886f0d984d35c25444152ddb677a4

RELEASE_TREE = build/releases/$(RELEASE)
RELEASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  PYTHON_EXE="$(PYTHON_EXE)"

.PHONY: release-rebuild release-signoff

release-rebuild:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "no release $(RELEASE)"; exit 1; }
	rm -rf $(RELEASE_TREE)
	git clone --quiet --no-local --no-checkout $(CURDIR) $(RELEASE_TREE)
	git -C $(RELEASE_TREE) checkout --quiet --detach $(RELEASE_COMMIT_$(RELEASE))
	cd $(RELEASE_TREE) && $(RELEASE_ENV) $(MAKE) --no-print-directory final > build.log 2>&1 \
		|| { tail -20 $(RELEASE_TREE)/build.log; exit 1; }
	@digest=$$(md5sum < $(RELEASE_TREE)/build/flow/final/berea_bf.def | cut -d' ' -f1); \
	if [ "$$digest" = "$(RELEASE_DEF_MD5_$(RELEASE))" ]; then \
		echo "release $(RELEASE): DEF md5 $$digest equals the release run's"; \
	else \
		echo "release $(RELEASE): DEF md5 $$digest, the release run's is $(RELEASE_DEF_MD5_$(RELEASE))"; exit 1; \
	fi

# the release's own sign-off configuration and own checks, as its commit runs them
release-signoff: release-rebuild
	cd $(RELEASE_TREE) && $(RELEASE_ENV) $(MAKE) --no-print-directory signoff JOBS=$(JOBS) > signoff.log 2>&1; \
		status=$$?; grep -h "^SIGNOFF\|own check failed" signoff.log; exit $$status
