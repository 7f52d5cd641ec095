2516941a434036a14fc1d0bcd6a47216eef054859c0d6fe6626677aa6f8bd1e9  build/sru_tile/results/asap7/sru_tile/base/6_final.def
27dc48a9e553fb2eff0d081f3966cf2019e7a59c6ba0f56581910db9bff0e228  build/sru/orfs/results/asap7/sru/base/6_final.def
