# REFERENCE MODEL AND CONSTANT TABLES

MODEL_ENV := OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 MKL_NUM_THREADS=2

.PHONY: tables
tables: ## write rtl/awg_tables_pkg.sv and model/tables.json (CHECK=1 compares with the committed files)
	$(MODEL_ENV) $(PYTHON) model/gen_tables.py $(if $(filter 1,$(CHECK)),--check)

.PHONY: model-check
model-check: ## self-checks of the reference model against floating point
	$(MODEL_ENV) $(PYTHON) model/check_model.py
