# Final DEF and GDS of released levels; the GDS hash leaves out the header dates
ezhou_ldpc 1.2 825a25c2f8578f48b8d63e585d41a24daaf43b6bdc191954bf6c68eea54ffc64 8b0c23466e061df42102f4b2ccf51bae20ab4cb2d5276f627c53f174d18ba2e7
ezhou_ldpc_1250 1.2 8468758e9d56c9554a608554f0f94914a97d42eee7da7a21aaaf90ed2d296d7c 4fff5c3804a484dec29808d6503169bce0d934e0ca65951c9a05e4d0df751d04
ezhou_ldpc_eco1 1.3 796849ad78e17ff46fa960b9bcef689bc4667910c18ebdb0856d1a9ee7810e6c 5cee4aff3b399b5c7232f6d63e3d4467ee9689b8d16d4fc0c23ea06800fec2b7
ezhou_ldpc_1250_eco1 1.3 23730b22a57b389f0f5633bc6ee11db88e88c3337441a78477a8cfe2177cb640 5155ff477e9a9ca5712c6c8ecd46d3057f6f8cf3404ce427296fc882f57c4344
ezhou_ldpc_eco2 1.4 e693ef558db0b8cc48a291c19b4fdf3ae37b97e6c9d5161a3be24d73c1ad21f4 b457bbec8395fc8d6604446304672f40b74da72dcc13514e61741554f94b4f1d
ezhou_ldpc_1250_eco2 1.4 d7acf64da7fb8bdee25745d9b661b0789c3c8472c812ae6cbcbfc11d450c61fa df521f24b908526a8d4a254c7cb40a96b97d24f42010aaa8acd01e9639454f79
ezhou_ldpc_eco3 1.5 f8a2988a5f1fde1c1cb137ecdc0b09474ad20c564a5527c4c5bc168bc873eddd d044264b774ec9fe1ae5e6b9d0dab47d21311e06885399453997ce2bb9fd678b
ezhou_ldpc_1250_eco3 1.5 6701cbc52371e2da430e85cfc522475cb138bad85fefd205d3077a4eaafff9af 5375d00982b6e37cf09d2ecd5f7f2db557e8d5d6867b69a66646a2809a2f5362
