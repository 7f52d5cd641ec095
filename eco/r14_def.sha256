756f3802419f02f6e3cc3d765f862560401aaee0a7366167fe965e7eee5ad536  build/sru_r14/orfs/results/asap7/sru/base/6_final.def
