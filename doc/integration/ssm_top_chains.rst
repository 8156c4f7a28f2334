.. Not generated yet. scripts/integration_tables.py writes this table from
   build/flow/ssm_top/9_final.v and 9_final.def once the top's final run
   exists, with: python3 scripts/integration_tables.py ssm_top

**To be generated from the top's final database.**
