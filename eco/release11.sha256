19d690df2e768e3bdc244bd2fa9b7a58b40ab36ab4c698a089b7ef7afeac36ce  sre_lane/final.def
bcbb7d773553ea87708157f4af986d2985c7a0ac32d95e91202dbabdbdf3fdfa  sre_top/final.def
