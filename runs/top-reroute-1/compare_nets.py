# Scratch: compare the routing of every net between two DEF files
import sys, re
def nets(path):
    d = {}; cur = None; buf = []; inside = False
    for line in open(path):
        if line.startswith('NETS '): inside = True; continue
        if line.startswith('END NETS'): break
        if not inside: continue
        s = line.strip()
        if s.startswith('- '):
            cur = s.split()[1]; buf = []
        buf.append(s)
        if s.endswith(';') and cur is not None:
            text = ' '.join(buf)
            i = text.find('+ ROUTED')
            d[cur] = text[i:] if i >= 0 else ''
            cur = None
    return d
a = nets(sys.argv[1]); b = nets(sys.argv[2])
common = set(a) & set(b)
changed = [n for n in common if a[n] != b[n]]
routed = [n for n in common if a[n]]
print('nets', len(a), len(b), 'common', len(common), 'routed', len(routed), 'changed routing', len(changed), 'new', len(set(b)-set(a)), 'gone', len(set(a)-set(b)))
open('nets_def.txt', 'w').write('\n'.join(sorted(changed + list(set(b) - set(a)))) + '\n')
print('wrote nets_def.txt')
