#!/usr/bin/env bash
exec "$(dirname "$0")/run_model_test.sh" sdram_model_test "sdram_model.sv sdram_model_test.sv" \
  "" "" "" "" ""
