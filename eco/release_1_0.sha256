# SHA-256 of the routed and final DEF of release 1.0, written by make base-hashes
d56630adb777fefdc70a69669f25a13cffb0a7108d27b03b8704b3d568d9794c  5_route.def
3f4cbd0c99c6429b4e03761a030013f8e8e63fc6e6df9b854dccd8f7b6de4ac5  6_final.def
