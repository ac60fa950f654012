DESIGN := gansu_roc
FLOW_OUT ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
THREADS := 4
ROUTE_THREADS := 8
MODES := func shift bist
CORNERS := slow fast
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
