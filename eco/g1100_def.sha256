41ad6e7899abde8db9d6339a2a1dded7034103d42cf0a73428f35cd1636df5f6  build/sru_1100/orfs/results/asap7/sru/final/6_final.def
