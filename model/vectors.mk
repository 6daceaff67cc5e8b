PYTHON ?= python3

# keep the including makefile's default goal
vectors_default_goal := $(.DEFAULT_GOAL)

vectors:
	$(PYTHON) model/gen_vectors.py

.DEFAULT_GOAL := $(vectors_default_goal)

.PHONY: vectors
