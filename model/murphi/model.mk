# Murphi models of the arbiter

MURPHI_BUILD := build/murphi
MURPHI_MODELS := harq_table arbiter_pipeline
MURPHI_TARGETS := $(MURPHI_MODELS:%=model-%)

.PHONY: model model-rumur $(MURPHI_TARGETS)

model: $(MURPHI_TARGETS)

# check the checker
model-rumur:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur is not on PATH, install it with apt-get install rumur" >&2; \
	  exit 1; }

# generate, compile and run one verifier
$(MURPHI_TARGETS): model-%: model/murphi/%.m | model-rumur
	@mkdir -p $(MURPHI_BUILD)
	@echo "model: generating the $* verifier"
	rumur --deadlock-detection stuck --threads 2 --colour off --output $(MURPHI_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@echo "model: checking $* (at most 300 s)"
	@timeout 300 $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -v 'states explored\|liveness constraints' $(MURPHI_BUILD)/$*.log | tail -n 40; \
	  if [ $$status -eq 124 ]; then echo "model: $* timed out" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	    echo "model: $* failed, see $(MURPHI_BUILD)/$*.log" >&2; exit 1; fi
	@echo "model: $* passed"
