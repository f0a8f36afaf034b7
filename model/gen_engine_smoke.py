import sys
import os
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy as np
import system, combiner, ep, xform

case = {"snr_db": 8.0, "reliability": 2, "channel": {"taps": 4, "delay_spread": 6, "gain": 0.25}}
alloc = {"carrier": 0, "m": 12, "tag": 1, "inner": 2, "outer": 2, "seed": 7}
m = alloc["m"]
rng = np.random.default_rng(alloc["seed"])
bits, symbols = system.transmit(m, rng)
tones = xform.forward(symbols, m)
ch = case["channel"]
response = system.channel_response(m, rng, ch["taps"], ch["delay_spread"], ch["gain"])
received, noise_power = system.receive(tones, response, case["snr_db"], combiner.TONE_SCALE, rng)
est = system.quantize(response); smp = system.quantize(received)
obs = []
for k in range(m):
    obs.append(combiner.combine([est[a][k] for a in range(4)], [smp[a][k] for a in range(4)]))
noise_var = combiner.noise_variance(noise_power)
def priors_for(o, ext):
    return system.decoder(ext, bits, case["reliability"])
sets = ep.equalize(obs, m, noise_var, alloc["inner"], alloc["outer"], ep.DAMPING_RESET, priors_for)
priors = system.decoder(sets[0], bits, case["reliability"])
def word2(a, b):
    return system.pack_symbol(a) | (system.pack_symbol(b) << 32)
print(f"  localparam logic [15:0] NOISE_VAR = 16'h{noise_var:04x};")
print("  localparam logic [63:0] OBS [M] = '{")
print(",\n".join(f"    64'h{combiner.observation_word(*o):016x}" for o in obs))
print("  };")
print("  localparam logic [63:0] PRIORS [BEATS] = '{")
print(",\n".join(f"    64'h{word2(priors[2*j], priors[2*j+1]):016x}" for j in range(m // 2)))
print("  };")
print("  localparam logic [63:0] LLRS [OUTER * BEATS] = '{")
print(",\n".join(f"    64'h{word2(s[2*j], s[2*j+1]):016x}" for s in sets for j in range(m // 2)))
print("  };")
