# Unit tests of the lane-format model

TEST_MODEL_BUILD := build/test-model
TEST_MODEL_PROGRAM := $(TEST_MODEL_BUILD)/test_lane_format
TEST_MODEL_VECTORS := tests/cases/model_vectors.txt
TEST_MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include

.PHONY: test-model test-model-negative test-model-vectors

# Relinked on every run because the model target is phony, which keeps this
# fragment independent of the order in which the fragments are included.
$(TEST_MODEL_PROGRAM): tests/model/test_lane_format.cpp reference-model
	@mkdir -p $(dir $@)
	g++ $(TEST_MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

# Committed vectors must match their generator
test-model-vectors:
	@mkdir -p $(TEST_MODEL_BUILD)
	python3 tests/model/make_vectors.py $(TEST_MODEL_BUILD)/model_vectors.txt
	cmp $(TEST_MODEL_BUILD)/model_vectors.txt $(TEST_MODEL_VECTORS)

test-model: test-model-vectors $(TEST_MODEL_PROGRAM)
	$(TEST_MODEL_PROGRAM) $(TEST_MODEL_VECTORS)

# Passes only when the test fails on a corrupted copy of the vectors. It links a program of its own, so that it
# can run beside test-model, which relinks its program on every run.
TEST_MODEL_NEGATIVE_PROGRAM := $(TEST_MODEL_BUILD)/negative/test_lane_format

$(TEST_MODEL_NEGATIVE_PROGRAM): tests/model/test_lane_format.cpp reference-model
	@mkdir -p $(dir $@)
	g++ $(TEST_MODEL_CXXFLAGS) $< $(MODEL_LIBRARY) -o $@

test-model-negative: $(TEST_MODEL_NEGATIVE_PROGRAM)
	python3 tests/model/check_negative.py $(TEST_MODEL_NEGATIVE_PROGRAM) $(TEST_MODEL_VECTORS) $(TEST_MODEL_BUILD)/negative
