eb764b399eceae29b6f2e8f4a820b6e96a660b98df8f94d8fd0a45af21a79ce0  eco/tb.patch
9f3b9f54e656e43f0c1d47a4809907673e0f2ad0606a44500c71b139701a210a  eco/tb_1_5.patch
84a263694a2fb25488c4f34d7b2c6ad582c828230763f411dc14dd14307bc0f7  eco/tb_buffer_1_5.patch
